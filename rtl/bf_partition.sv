// ============================================================================
// bf_partition.sv : beamformer partition for one front-end group
// ============================================================================

module bf_partition #(
  parameter int N_MAC = 2
) (
  input  logic         core_clk,
  // lint: the top's synchronized reset, synchronous at the top and asynchronous into u_core_reset_sync
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [127:0] bc_data,
  input  logic         bc_sym,
  input  logic         bc_body,
  input  logic         bc_valid,
  input  logic         wl_valid,
  input  logic [2:0]   wl_index,
  input  logic [47:0]  wl_data,
  input  logic [4:0]   ctl_ramp_step,
  input  logic         ctl_active,
  output logic         st_overflow,
  output logic         st_underflow,
  output logic         st_ramp_cut,
  output logic         st_idle,
  input  logic         dfe_clk,
  input  logic         dfe_rst_n,
  output logic [63:0]  fe_data,
  output logic         fe_valid,
  input  logic         scan_clk,
  // lint: the flow stitches the scan chains, so scan_en and scan_in have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic fe_clk;
  logic core_reset_n;
  logic fe_reset_n;

  bf_clock_mux u_dfe_clk_mux (
    .clk0    (dfe_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fe_clk)
  );

  bf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  bf_reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (dfe_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_reset_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         in_valid;
  logic         in_sym;
  logic         in_body;
  logic [127:0] in_data;
  logic [4:0]   in_ramp_step;
  logic         in_active;
  logic         in_load_valid;
  logic [2:0]   in_load_index;
  logic [47:0]  in_load_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid      <= 1'b0;
      in_active     <= 1'b0;
      in_load_valid <= 1'b0;
    end else begin
      in_valid      <= bc_valid;
      in_active     <= ctl_active;
      in_load_valid <= wl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_sym        <= bc_sym;
    in_body       <= bc_body;
    in_ramp_step  <= ctl_ramp_step;
    in_load_index <= wl_index;
    in_load_data  <= wl_data;
    if (bc_valid) begin
      in_data <= bc_data;
    end
  end

  // ==========================================================================
  // Product schedule
  // ==========================================================================

  logic                  lane_valid;
  logic [1:0][3:0]       lane_index;
  logic                  sample_load;
  logic                  operand_valid;
  logic                  operand_first;
  logic [1:0]            operand_layer;
  logic [N_MAC-1:0][3:0] operand_index;
  logic [1:0]            capture;
  logic                  push;
  logic                  pipe_busy;

  bf_product_sequencer #(.N_MAC(N_MAC)) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sample_next   (bc_valid),
    .sample_valid  (in_valid),
    .lane_valid    (lane_valid),
    .lane_index    (lane_index),
    .sample_load   (sample_load),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_layer (operand_layer),
    .operand_index (operand_index),
    .capture       (capture),
    .push          (push),
    .busy          (pipe_busy)
  );

  // ==========================================================================
  // Weight ramp
  // ==========================================================================

  logic [15:0][23:0] working;
  logic              ramp_busy;

  bf_ramp u_ramp (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sample_valid (in_valid),
    .sample_sym   (in_sym),
    .sample_body  (in_body),
    .ramp_step    (in_ramp_step),
    .load_valid   (in_load_valid),
    .load_index   (in_load_index),
    .load_data    (in_load_data),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .working      (working),
    .ramp_cut     (st_ramp_cut),
    .busy         (ramp_busy)
  );

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [3:0][31:0] sample;
  logic [31:0]      sample_selected;

  always_ff @(posedge core_clk) begin
    if (sample_load) begin
      sample <= in_data;
    end
  end

  assign sample_selected = sample[operand_layer];

  logic [N_MAC-1:0][30:0] acc_i;
  logic [N_MAC-1:0][30:0] acc_q;
  logic [N_MAC-1:0][15:0] y_i;
  logic [N_MAC-1:0][15:0] y_q;

  for (genvar m = 0; m < N_MAC; m++) begin : g_mac
    logic [23:0] weight_selected;

    assign weight_selected = working[operand_index[m]];

    bf_cmac u_cmac (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .weight_i      (weight_selected[23:12]),
      .weight_q      (weight_selected[11:0]),
      .sample_i      (sample_selected[31:16]),
      .sample_q      (sample_selected[15:0]),
      .acc_i         (acc_i[m]),
      .acc_q         (acc_q[m])
    );

    bf_round u_round_i (
      .acc (acc_i[m]),
      .y   (y_i[m])
    );

    bf_round u_round_q (
      .acc (acc_q[m]),
      .y   (y_q[m])
    );
  end

  // ==========================================================================
  // Output entry
  // ==========================================================================

  localparam int ANTENNAS_PER_MAC = 4 / N_MAC;

  logic [3:0][31:0] result;

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < N_MAC; m++) begin
      for (int a = 0; a < ANTENNAS_PER_MAC; a++) begin
        if (capture[a]) begin
          result[ANTENNAS_PER_MAC * m + a] <= {y_i[m], y_q[m]};
        end
      end
    end
  end

  // ==========================================================================
  // Stop
  // ==========================================================================

  // The busy window runs eight cycles past the last FIFO write, longer than
  // one front-end cycle, so the read side sees that write before the stop.
  logic stop;
  logic stop_next;

  assign stop_next = !in_active & (stop | !pipe_busy);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stop <= 1'b1;
    end else begin
      stop <= stop_next;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic fifo_quiet;

  bf_async_fifo u_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_reset_n),
    .write_valid (push),
    .write_data  (result),
    .stop        (stop),
    .overflow    (st_overflow),
    .underflow   (st_underflow),
    .quiet       (fifo_quiet),
    .read_clk    (fe_clk),
    .read_rst_n  (fe_reset_n),
    .read_data   (fe_data),
    .read_valid  (fe_valid)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================

  // The top may stop the clock one edge after this rises. It therefore stays
  // low while any state still needs an edge, such as a sample or load in
  // flight, an event not yet cleared, a stop not yet settled, or a read side
  // that is running, holds entries or is leaving reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= !bc_valid
               & !wl_valid
               & !pipe_busy
               & !ramp_busy
               & (stop_next == stop)
               & fifo_quiet;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A sample taken at the pins is written to the FIFO sixteen edges later.
  // The check waits sixteen edges after reset, because flops that start at
  // random hold no sample history before their first reset.
  // lint: a simulation-only check, whose 16-deep $past costs simulation time alone
  /* verilator lint_off TICKCOUNT */
  a_write_latency : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !$past(core_reset_n, 16) || push == $past(bc_valid && core_reset_n, 16)
  );
  /* verilator lint_on TICKCOUNT */

  // Samples arrive at most once in eight cycles, one per slot.
  a_sample_spacing : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !in_valid || !($past(in_valid, 1) || $past(in_valid, 2) || $past(in_valid, 3)
                || $past(in_valid, 4) || $past(in_valid, 5) || $past(in_valid, 6)
                || $past(in_valid, 7))
  );

endmodule
