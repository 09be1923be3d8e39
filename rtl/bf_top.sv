// ============================================================================
// bf_top.sv : Mataranka-BF transmit beamformer top level
// ============================================================================

module bf_top (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Layer stream
  input  logic [127:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Status
  output logic [3:0]   stat_overflow,
  output logic [3:0]   stat_underflow,
  output logic [3:0]   stat_ramp_cut,
  output logic         stat_bad_packet,
  output logic         stat_slot_error,

  // Front-end groups
  input  logic         dfe_clk0,
  input  logic         dfe_clk1,
  input  logic         dfe_clk2,
  input  logic         dfe_clk3,
  input  logic         dfe_rst_n0,
  input  logic         dfe_rst_n1,
  input  logic         dfe_rst_n2,
  input  logic         dfe_rst_n3,
  output logic [63:0]  fe0_data,
  output logic [63:0]  fe1_data,
  output logic [63:0]  fe2_data,
  output logic [63:0]  fe3_data,
  output logic         fe0_valid,
  output logic         fe1_valid,
  output logic         fe2_valid,
  output logic         fe3_valid,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains 0 and 1 are stitched by the flow, so scan_in[1:0] has no load yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // ==========================================================================
  // Clock root and reset
  // ==========================================================================

  logic root_clk;

  // The synchronized reset is used synchronously here and asynchronously by
  // the reset synchronizer of each partition.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  /* verilator lint_on SYNCASYNCNET */

  bf_clock_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (root_clk)
  );

  bf_reset_sync u_core_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  logic [3:0] en_part_q;
  logic [3:0] en_sram_q;
  logic       en_cfg_q;
  logic [3:0] part_clk;
  logic [3:0] sram_clk;
  logic       cfg_clk;

  bf_clock_gate u_gate_part0 (
    .clk         (root_clk),
    .enable      (en_part_q[0]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[0])
  );

  bf_clock_gate u_gate_part1 (
    .clk         (root_clk),
    .enable      (en_part_q[1]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[1])
  );

  bf_clock_gate u_gate_part2 (
    .clk         (root_clk),
    .enable      (en_part_q[2]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[2])
  );

  bf_clock_gate u_gate_part3 (
    .clk         (root_clk),
    .enable      (en_part_q[3]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[3])
  );

  bf_clock_gate u_gate_sram0 (
    .clk         (root_clk),
    .enable      (en_sram_q[0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0])
  );

  bf_clock_gate u_gate_sram1 (
    .clk         (root_clk),
    .enable      (en_sram_q[1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1])
  );

  bf_clock_gate u_gate_sram2 (
    .clk         (root_clk),
    .enable      (en_sram_q[2]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[2])
  );

  bf_clock_gate u_gate_sram3 (
    .clk         (root_clk),
    .enable      (en_sram_q[3]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[3])
  );

  bf_clock_gate u_gate_cfg (
    .clk         (root_clk),
    .enable      (en_cfg_q),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // ==========================================================================
  // Front-end resets into the core domain
  // ==========================================================================

  logic [3:0] dfe_rst_n;
  logic [3:0] dfe_rst_n_sync;

  assign dfe_rst_n = {dfe_rst_n3, dfe_rst_n2, dfe_rst_n1, dfe_rst_n0};

  bf_sync u_dfe_reset_sync0 (
    .clk (root_clk),
    .d   (dfe_rst_n[0]),
    .q   (dfe_rst_n_sync[0])
  );

  bf_sync u_dfe_reset_sync1 (
    .clk (root_clk),
    .d   (dfe_rst_n[1]),
    .q   (dfe_rst_n_sync[1])
  );

  bf_sync u_dfe_reset_sync2 (
    .clk (root_clk),
    .d   (dfe_rst_n[2]),
    .q   (dfe_rst_n_sync[2])
  );

  bf_sync u_dfe_reset_sync3 (
    .clk (root_clk),
    .d   (dfe_rst_n[3]),
    .q   (dfe_rst_n_sync[3])
  );

  // ==========================================================================
  // Stream input
  // ==========================================================================

  logic         sample_valid;
  logic [127:0] beat_data;
  logic [2:0]   beat_marks;
  logic         port_config;
  logic         port_last;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         hold_take;
  logic         hold_block_next;
  logic         stall_risk;

  bf_stream_in u_stream_in (
    .clk             (root_clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .sample_valid    (sample_valid),
    .beat_data       (beat_data),
    .beat_marks      (beat_marks),
    .port_config     (port_config),
    .port_last       (port_last),
    .hold_valid      (hold_valid),
    .hold_data       (hold_data),
    .hold_last       (hold_last),
    .hold_take       (hold_take),
    .hold_block_next (hold_block_next),
    .stall_risk      (stall_risk)
  );

  // ==========================================================================
  // Configuration decoder and schedule
  // ==========================================================================

  logic            sched_write;
  logic [3:0]      sched_symbol;
  logic [3:0][6:0] sched_entry;
  logic [3:0]      read_symbol;
  logic [3:0][6:0] read_entry;
  logic [4:0]      ramp_step;
  logic            status_clear;
  logic [13:0]     status_mask;
  logic            bad_packet;
  logic [3:0]      wr_req;
  logic [5:0]      wr_beam;
  logic [95:0]     wr_word;
  logic [3:0]      burst_active;
  logic            decoder_busy;

  bf_cfg_decoder u_cfg_decoder (
    .clk             (cfg_clk),
    .rst_n           (rst_n),
    .hold_valid      (hold_valid),
    .hold_data       (hold_data),
    .hold_last       (hold_last),
    .hold_take       (hold_take),
    .hold_block_next (hold_block_next),
    .port_config     (port_config),
    .port_kind       (beat_data[3:0]),
    .port_last       (port_last),
    .stall_risk      (stall_risk),
    .sched_write     (sched_write),
    .sched_symbol    (sched_symbol),
    .sched_entry     (sched_entry),
    .ramp_step       (ramp_step),
    .status_clear    (status_clear),
    .status_mask     (status_mask),
    .bad_packet      (bad_packet),
    .wr_req          (wr_req),
    .wr_beam         (wr_beam),
    .wr_word         (wr_word),
    .burst_active    (burst_active),
    .busy            (decoder_busy)
  );

  bf_schedule u_schedule (
    .clk          (cfg_clk),
    .rst_n        (rst_n),
    .write        (sched_write),
    .write_symbol (sched_symbol),
    .write_entry  (sched_entry),
    .read_symbol  (read_symbol),
    .read_entry   (read_entry)
  );

  // ==========================================================================
  // Symbol timer
  // ==========================================================================

  logic [3:0]      ld_req;
  logic [3:0][5:0] ld_beam;
  logic [3:0]      ld_done;
  logic [3:0]      ld_active;
  logic [3:0]      store_busy;
  logic [3:0]      active_next;
  logic            body_first;
  logic            slot_error;
  logic [3:0]      st_overflow;
  logic [3:0]      st_underflow;
  logic [3:0]      st_ramp_cut;
  logic [3:0]      st_idle;
  logic            cfg_activity;
  logic [127:0]    bc_data;
  logic            bc_sym;
  logic            bc_body;
  logic [3:0]      bc_valid;
  logic [3:0]      ctl_active;

  // Decoder pulses clear at the edge after a taken beat, which the holding
  // register term already covers.
  assign cfg_activity = port_config | hold_valid | decoder_busy;

  bf_symbol_timer u_symbol_timer (
    .clk            (root_clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .beat_marks     (beat_marks),
    .read_symbol    (read_symbol),
    .read_entry     (read_entry),
    .ld_req         (ld_req),
    .ld_beam        (ld_beam),
    .ld_done        (ld_done),
    .ld_active      (ld_active),
    .active_next    (active_next),
    .body_first     (body_first),
    .bc_valid       (bc_valid),
    .store_busy     (store_busy),
    .wr_req         (wr_req),
    .cfg_activity   (cfg_activity),
    .st_idle        (st_idle),
    .st_event       (st_overflow | st_underflow | st_ramp_cut),
    .dfe_rst_n_sync (dfe_rst_n_sync),
    .slot_error     (slot_error),
    .en_part_q      (en_part_q),
    .en_sram_q      (en_sram_q),
    .en_cfg_q       (en_cfg_q)
  );

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  bf_broadcast u_broadcast (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .beat_data    (beat_data),
    .symbol_mark  (beat_marks[0]),
    .body_first   (body_first),
    .active_next  (active_next),
    .bc_data      (bc_data),
    .bc_sym       (bc_sym),
    .bc_body      (bc_body),
    .bc_valid     (bc_valid),
    .ctl_active   (ctl_active)
  );

  // ==========================================================================
  // Weight stores
  // ==========================================================================

  logic [3:0]       wl_valid;
  logic [3:0][2:0]  wl_index;
  logic [3:0][47:0] wl_data;

  bf_weight_store u_store0 (
    .clk          (sram_clk[0]),
    .rst_n        (rst_n),
    .ld_req       (ld_req[0]),
    .ld_beam      (ld_beam[0]),
    .wr_req       (wr_req[0]),
    .wr_beam      (wr_beam),
    .wr_word      (wr_word),
    .burst_active (burst_active[0]),
    .wl_valid     (wl_valid[0]),
    .wl_index     (wl_index[0]),
    .wl_data      (wl_data[0]),
    .ld_done      (ld_done[0]),
    .ld_active    (ld_active[0]),
    .busy         (store_busy[0])
  );

  bf_weight_store u_store1 (
    .clk          (sram_clk[1]),
    .rst_n        (rst_n),
    .ld_req       (ld_req[1]),
    .ld_beam      (ld_beam[1]),
    .wr_req       (wr_req[1]),
    .wr_beam      (wr_beam),
    .wr_word      (wr_word),
    .burst_active (burst_active[1]),
    .wl_valid     (wl_valid[1]),
    .wl_index     (wl_index[1]),
    .wl_data      (wl_data[1]),
    .ld_done      (ld_done[1]),
    .ld_active    (ld_active[1]),
    .busy         (store_busy[1])
  );

  bf_weight_store u_store2 (
    .clk          (sram_clk[2]),
    .rst_n        (rst_n),
    .ld_req       (ld_req[2]),
    .ld_beam      (ld_beam[2]),
    .wr_req       (wr_req[2]),
    .wr_beam      (wr_beam),
    .wr_word      (wr_word),
    .burst_active (burst_active[2]),
    .wl_valid     (wl_valid[2]),
    .wl_index     (wl_index[2]),
    .wl_data      (wl_data[2]),
    .ld_done      (ld_done[2]),
    .ld_active    (ld_active[2]),
    .busy         (store_busy[2])
  );

  bf_weight_store u_store3 (
    .clk          (sram_clk[3]),
    .rst_n        (rst_n),
    .ld_req       (ld_req[3]),
    .ld_beam      (ld_beam[3]),
    .wr_req       (wr_req[3]),
    .wr_beam      (wr_beam),
    .wr_word      (wr_word),
    .burst_active (burst_active[3]),
    .wl_valid     (wl_valid[3]),
    .wl_index     (wl_index[3]),
    .wl_data      (wl_data[3]),
    .ld_done      (ld_done[3]),
    .ld_active    (ld_active[3]),
    .busy         (store_busy[3])
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  bf_status u_status (
    .clk             (root_clk),
    .rst_n           (rst_n),
    .overflow        (st_overflow),
    .underflow       (st_underflow),
    .ramp_cut        (st_ramp_cut),
    .bad_packet      (bad_packet),
    .slot_error      (slot_error),
    .clear           (status_clear),
    .clear_mask      (status_mask),
    .stat_overflow   (stat_overflow),
    .stat_underflow  (stat_underflow),
    .stat_ramp_cut   (stat_ramp_cut),
    .stat_bad_packet (stat_bad_packet),
    .stat_slot_error (stat_slot_error)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // The flow inserts the top's own chains 0 and 1 later
  assign scan_out[1:0] = 2'b00;

  // Each partition's front-end mux takes scan_clk from the partition's own
  // gated clock, so that in scan mode both sides of the partition share the
  // top's clock path up to its pins. From separate branches, the front-end
  // registers missed hold against the core side by up to 64 ps in the flat
  // timing of both levels (run r17). In functional mode the pin is held low.
  logic [3:0] part_scan_clk;

  bf_clock_mux u_scan_clk_mux_part0 (
    .clk0    (1'b0),
    .clk1    (part_clk[0]),
    .select  (scan_mode),
    .clk_out (part_scan_clk[0])
  );

  bf_clock_mux u_scan_clk_mux_part1 (
    .clk0    (1'b0),
    .clk1    (part_clk[1]),
    .select  (scan_mode),
    .clk_out (part_scan_clk[1])
  );

  bf_clock_mux u_scan_clk_mux_part2 (
    .clk0    (1'b0),
    .clk1    (part_clk[2]),
    .select  (scan_mode),
    .clk_out (part_scan_clk[2])
  );

  bf_clock_mux u_scan_clk_mux_part3 (
    .clk0    (1'b0),
    .clk1    (part_clk[3]),
    .select  (scan_mode),
    .clk_out (part_scan_clk[3])
  );

  bf_partition u_part0 (
    .core_clk      (part_clk[0]),
    .core_rst_n    (rst_n),
    .bc_data       (bc_data),
    .bc_sym        (bc_sym),
    .bc_body       (bc_body),
    .bc_valid      (bc_valid[0]),
    .wl_valid      (wl_valid[0]),
    .wl_index      (wl_index[0]),
    .wl_data       (wl_data[0]),
    .ctl_ramp_step (ramp_step),
    .ctl_active    (ctl_active[0]),
    .st_overflow   (st_overflow[0]),
    .st_underflow  (st_underflow[0]),
    .st_ramp_cut   (st_ramp_cut[0]),
    .st_idle       (st_idle[0]),
    .dfe_clk       (dfe_clk0),
    .dfe_rst_n     (dfe_rst_n0),
    .fe_data       (fe0_data),
    .fe_valid      (fe0_valid),
    .scan_clk      (part_scan_clk[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:2]),
    .scan_out      (scan_out[5:2])
  );

  bf_partition u_part1 (
    .core_clk      (part_clk[1]),
    .core_rst_n    (rst_n),
    .bc_data       (bc_data),
    .bc_sym        (bc_sym),
    .bc_body       (bc_body),
    .bc_valid      (bc_valid[1]),
    .wl_valid      (wl_valid[1]),
    .wl_index      (wl_index[1]),
    .wl_data       (wl_data[1]),
    .ctl_ramp_step (ramp_step),
    .ctl_active    (ctl_active[1]),
    .st_overflow   (st_overflow[1]),
    .st_underflow  (st_underflow[1]),
    .st_ramp_cut   (st_ramp_cut[1]),
    .st_idle       (st_idle[1]),
    .dfe_clk       (dfe_clk1),
    .dfe_rst_n     (dfe_rst_n1),
    .fe_data       (fe1_data),
    .fe_valid      (fe1_valid),
    .scan_clk      (part_scan_clk[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[9:6]),
    .scan_out      (scan_out[9:6])
  );

  bf_partition u_part2 (
    .core_clk      (part_clk[2]),
    .core_rst_n    (rst_n),
    .bc_data       (bc_data),
    .bc_sym        (bc_sym),
    .bc_body       (bc_body),
    .bc_valid      (bc_valid[2]),
    .wl_valid      (wl_valid[2]),
    .wl_index      (wl_index[2]),
    .wl_data       (wl_data[2]),
    .ctl_ramp_step (ramp_step),
    .ctl_active    (ctl_active[2]),
    .st_overflow   (st_overflow[2]),
    .st_underflow  (st_underflow[2]),
    .st_ramp_cut   (st_ramp_cut[2]),
    .st_idle       (st_idle[2]),
    .dfe_clk       (dfe_clk2),
    .dfe_rst_n     (dfe_rst_n2),
    .fe_data       (fe2_data),
    .fe_valid      (fe2_valid),
    .scan_clk      (part_scan_clk[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[13:10]),
    .scan_out      (scan_out[13:10])
  );

  bf_partition u_part3 (
    .core_clk      (part_clk[3]),
    .core_rst_n    (rst_n),
    .bc_data       (bc_data),
    .bc_sym        (bc_sym),
    .bc_body       (bc_body),
    .bc_valid      (bc_valid[3]),
    .wl_valid      (wl_valid[3]),
    .wl_index      (wl_index[3]),
    .wl_data       (wl_data[3]),
    .ctl_ramp_step (ramp_step),
    .ctl_active    (ctl_active[3]),
    .st_overflow   (st_overflow[3]),
    .st_underflow  (st_underflow[3]),
    .st_ramp_cut   (st_ramp_cut[3]),
    .st_idle       (st_idle[3]),
    .dfe_clk       (dfe_clk3),
    .dfe_rst_n     (dfe_rst_n3),
    .fe_data       (fe3_data),
    .fe_valid      (fe3_valid),
    .scan_clk      (part_scan_clk[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[17:14]),
    .scan_out      (scan_out[17:14])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A sample accepted at edge E0 is on bc_* from edge E0 + 1, with bc_valid
  // for every group active in its symbol, ready for the partitions at E0 + 2.
  logic sample_accepted;

  assign sample_accepted = s_axis_tvalid & s_axis_tready & ~s_axis_tuser[3];

  assert property (@(posedge root_clk) disable iff (!rst_n)
                   bc_valid == ({4{$past(sample_accepted, 2)}} & ctl_active));

  assert property (@(posedge root_clk) disable iff (!rst_n)
                   bc_sym == ($past(sample_accepted, 2) & $past(s_axis_tuser[0], 2)));

  assert property (@(posedge root_clk) disable iff (!rst_n)
                   !$past(sample_accepted, 2) || (bc_data == $past(s_axis_tdata, 2)));

endmodule
