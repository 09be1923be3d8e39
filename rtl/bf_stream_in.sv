// ============================================================================
// bf_stream_in.sv : layer stream port register and pacing
// ============================================================================

module bf_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // Layer stream
  input  logic [127:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Port register
  output logic         sample_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_marks,
  output logic         port_config,
  output logic         port_last,

  // Holding register toward the decoder
  output logic         hold_valid,
  output logic [127:0] hold_data,
  output logic         hold_last,
  input  logic         hold_take,
  input  logic         hold_block_next,
  input  logic         stall_risk
);

  localparam logic [2:0] PACE_CYCLES = 3'd6;

  logic       tready_q;
  logic [2:0] pace_q;
  logic       accept;
  logic       accept_sample;
  logic       accept_config;
  logic       hold_valid_next;
  logic       tready_next;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The synchronized reset asserts asynchronously, so TREADY falls with
  // core_rst_n and no beat is taken at the edge that starts the reset.
  assign s_axis_tready = tready_q & rst_n;

  assign accept        = s_axis_tvalid & s_axis_tready;
  assign accept_sample = accept & ~s_axis_tuser[3];
  assign accept_config = accept & s_axis_tuser[3];

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Both consumers take the beat at the next edge, so the data flops load
  // every cycle and only the flags tell whether a beat was accepted. This
  // keeps TVALID off the enables of 133 flops.
  always_ff @(posedge clk) begin
    beat_data  <= s_axis_tdata;
    beat_marks <= s_axis_tuser[2:0];
    port_last  <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      port_config  <= 1'b0;
    end else begin
      sample_valid <= accept_sample;
      port_config  <= accept_config;
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  assign hold_valid_next = port_config | (hold_valid & ~hold_take);

  always_ff @(posedge clk) begin
    if (port_config) begin
      hold_data <= beat_data;
      hold_last <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // ==========================================================================
  // TREADY
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_q <= '0;
    end else if (accept_sample) begin
      pace_q <= PACE_CYCLES;
    end else if (pace_q != 3'd0) begin
      pace_q <= pace_q - 3'd1;
    end
  end

  // A configuration beat that may reach a busy decoder as a payload beat
  // drops TREADY at once, so nothing accepted after it can overtake it. The
  // only terms from the ports are TVALID, TREADY and TUSER[3].
  assign tready_next = (pace_q == 3'd0)
                     & ~(s_axis_tvalid & tready_q & (~s_axis_tuser[3] | stall_risk))
                     & ~(hold_valid_next & hold_block_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A configuration beat in the port register always finds the holding
  // register free, because TREADY fell behind any beat that could stick.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !port_config || !hold_valid || hold_take);

endmodule
