// ============================================================================
// bf_cfg_decoder.sv : configuration packet decoder and weight-set buffer
// ============================================================================

module bf_cfg_decoder (
  input  logic             clk,
  input  logic             rst_n,

  // Holding register
  input  logic             hold_valid,
  input  logic [127:0]     hold_data,
  input  logic             hold_last,
  output logic             hold_take,
  output logic             hold_block_next,

  // Beat in the port register, for the stall look-ahead
  input  logic             port_config,
  input  logic [3:0]       port_kind,
  input  logic             port_last,
  output logic             stall_risk,

  // Schedule write
  output logic             sched_write,
  output logic [3:0]       sched_symbol,
  output logic [3:0][6:0]  sched_entry,

  // Control registers and status
  output logic [4:0]       ramp_step,
  output logic             status_clear,
  output logic [13:0]      status_mask,
  output logic             bad_packet,

  // Weight-set burst
  output logic [3:0]       wr_req,
  output logic [5:0]       wr_beam,
  output logic [95:0]      wr_word,
  input  logic [3:0]       burst_active,
  output logic             busy
);

  // Packet states
  localparam logic [2:0] HEADER   = 3'd0;
  localparam logic [2:0] PAYLOAD1 = 3'd1;
  localparam logic [2:0] PAYLOAD2 = 3'd2;
  localparam logic [2:0] PAYLOAD3 = 3'd3;
  localparam logic [2:0] PAYLOAD4 = 3'd4;
  localparam logic [2:0] DROP     = 3'd5;

  localparam logic [3:0] TYPE_WEIGHT   = 4'd1;
  localparam logic [3:0] TYPE_SCHEDULE = 4'd2;
  localparam logic [3:0] TYPE_CONTROL  = 4'd3;
  localparam logic [4:0] STEP_RESET    = 5'd18;
  localparam logic [4:0] STEP_MAX      = 5'd22;

  logic [2:0]      state_q;
  logic [2:0]      state_next;
  logic [2:0]      state_after_port;

  logic [1:0]      header_group_q;
  logic [5:0]      header_beam_q;
  logic [7:0][47:0] pair_q;
  logic [1:0]      wr_group_q;
  logic [1:0]      word_q;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  function automatic logic [2:0] packet_step(logic [2:0] state,
                                             logic [3:0] kind,
                                             logic       last);
    logic [2:0] next;
    case (state)
      HEADER:   next = last ? HEADER : ((kind == TYPE_WEIGHT) ? PAYLOAD1 : DROP);
      PAYLOAD1: next = last ? HEADER : PAYLOAD2;
      PAYLOAD2: next = last ? HEADER : PAYLOAD3;
      PAYLOAD3: next = last ? HEADER : PAYLOAD4;
      PAYLOAD4: next = last ? HEADER : DROP;
      default:  next = last ? HEADER : DROP;
    endcase
    return next;
  endfunction

  function automatic logic is_payload(logic [2:0] state);
    return (state >= PAYLOAD1) && (state <= PAYLOAD4);
  endfunction

  // A payload beat waits while the buffer still holds the previous set
  assign hold_take  = hold_valid & ~(is_payload(state_q) & busy);
  assign state_next = hold_take ? packet_step(state_q, hold_data[3:0], hold_last) : state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [3:0] kind;
  logic       at_header;
  logic       step_write;
  logic [4:0] step_value;
  logic       step_illegal;
  logic       weight_header;
  logic       schedule_ok;
  logic       control_ok;
  logic       header_bad;
  logic       payload_bad;
  logic       set_complete;

  assign kind       = hold_data[3:0];
  assign at_header  = hold_take & (state_q == HEADER);
  assign step_write = hold_data[8];
  assign step_value = hold_data[20:16];

  assign step_illegal  = step_write & ((step_value == 5'd0) | (step_value > STEP_MAX));
  assign weight_header = at_header & (kind == TYPE_WEIGHT) & ~hold_last;
  assign schedule_ok   = at_header & (kind == TYPE_SCHEDULE) & hold_last & (hold_data[11:8] <= 4'd13);
  assign control_ok    = at_header & (kind == TYPE_CONTROL) & hold_last & ~step_illegal;
  assign header_bad    = at_header & ~weight_header & ~schedule_ok & ~control_ok;

  assign payload_bad  = hold_take & ((is_payload(state_q) & (state_q != PAYLOAD4) & hold_last)
                                   | ((state_q == PAYLOAD4) & ~hold_last));
  assign set_complete = hold_take & (state_q == PAYLOAD4) & hold_last;

  always_ff @(posedge clk) begin
    if (weight_header) begin
      header_group_q <= hold_data[9:8];
      header_beam_q  <= hold_data[21:16];
    end
  end

  // ==========================================================================
  // Schedule write
  // ==========================================================================

  assign sched_write  = schedule_ok;
  assign sched_symbol = hold_data[11:8];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      sched_entry[g] = {hold_data[16+8*g+7], hold_data[16+8*g +: 6]};
    end
  end

  // ==========================================================================
  // Control write and status pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_step <= STEP_RESET;
    end else if (control_ok && step_write) begin
      ramp_step <= step_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
      bad_packet   <= 1'b0;
    end else begin
      status_clear <= control_ok & hold_data[9];
      bad_packet   <= header_bad | payload_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (control_ok) begin
      status_mask <= hold_data[45:32];
    end
  end

  // ==========================================================================
  // Weight-set buffer
  // ==========================================================================

  // Payload beat p carries antenna p - 1, which is pairs 2(p-1) and 2(p-1)+1
  logic [1:0] antenna;

  assign antenna = 2'(state_q - PAYLOAD1);

  always_ff @(posedge clk) begin
    if (hold_take && is_payload(state_q)) begin
      pair_q[{antenna, 1'b0}] <= {hold_data[59:48],   hold_data[43:32],  hold_data[27:16], hold_data[11:0]};
      pair_q[{antenna, 1'b1}] <= {hold_data[123:112], hold_data[107:96], hold_data[91:80], hold_data[75:64]};
    end
  end

  // ==========================================================================
  // Burst to the weight store
  // ==========================================================================

  logic burst_step;
  logic burst_end;
  logic busy_next;

  assign burst_step = busy & burst_active[wr_group_q];
  assign burst_end  = burst_step & (word_q == 2'd3);
  assign busy_next  = set_complete | (busy & ~burst_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      wr_req <= '0;
      word_q <= '0;
    end else begin
      busy <= busy_next;
      if (set_complete) begin
        wr_req <= 4'b0001 << header_group_q;
      end else if (burst_end) begin
        wr_req <= '0;
      end
      if (burst_step) begin
        word_q <= word_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_complete) begin
      wr_group_q <= header_group_q;
      wr_beam    <= header_beam_q;
    end
  end

  // Word q of a burst is pair q for SRAM A and pair q + 4 for SRAM B
  assign wr_word = {pair_q[{1'b1, word_q}], pair_q[{1'b0, word_q}]};

  // ==========================================================================
  // Stall look-ahead
  // ==========================================================================

  // A beat accepted at the coming edge reaches the decoder two edges later,
  // after the beats now in the holding and port registers. It is at risk when
  // it would then be a payload beat while a set is still waiting for its
  // burst. The busy estimate ignores an early burst end, so the risk is never
  // underestimated.
  logic busy_estimate;

  assign state_after_port = port_config ? packet_step(state_next, port_kind, port_last) : state_next;
  assign busy_estimate    = busy_next | (port_config & (state_next == PAYLOAD4) & port_last);
  assign stall_risk       = is_payload(state_after_port) & busy_estimate;
  assign hold_block_next  = is_payload(state_next) & busy_next;

endmodule
