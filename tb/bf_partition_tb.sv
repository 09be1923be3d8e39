// ============================================================================
// bf_partition_tb.sv : bench of bf_partition on its own, for its clock gate
// ============================================================================

// The bench stands where the top stands: it drives the partition's pins from
// registers, as doc/interface.rst section 11 gives them, and clocks the core
// side through a regional gate whose enable it computes as the top does
// (doc/plan.rst, section 5.2). Every cycle it compares that enable with the
// one that the reference model expects (bf_model_pkg::bf_gate_model): open
// while a sample, a load or a reset handshake is in flight, and closed once
// an idle symbol has left nothing to do. The gate must close in every idle
// symbol. The data path is checked by bf_top_tb.

`timescale 1ns/1ps

module bf_partition_tb;

  import bf_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         root_clk;
  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] bc_data;
  logic         bc_sym;
  logic         bc_body;
  logic         bc_valid;
  logic         wl_valid;
  logic [2:0]   wl_index;
  logic [47:0]  wl_data;
  logic [4:0]   ctl_ramp_step;
  logic         ctl_active;
  wire          st_overflow;
  wire          st_underflow;
  wire          st_ramp_cut;
  wire          st_idle;
  logic         dfe_clk;
  logic         dfe_rst_n;
  wire  [63:0]  fe_data;
  wire          fe_valid;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  bf_partition dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bc_data       (bc_data),
    .bc_sym        (bc_sym),
    .bc_body       (bc_body),
    .bc_valid      (bc_valid),
    .wl_valid      (wl_valid),
    .wl_index      (wl_index),
    .wl_data       (wl_data),
    .ctl_ramp_step (ctl_ramp_step),
    .ctl_active    (ctl_active),
    .st_overflow   (st_overflow),
    .st_underflow  (st_underflow),
    .st_ramp_cut   (st_ramp_cut),
    .st_idle       (st_idle),
    .dfe_clk       (dfe_clk),
    .dfe_rst_n     (dfe_rst_n),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns;
  real     dfe_period_ns = 4.06901;
  int      errors;
  longint  cyc = -1;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // The regional gate: its enable register on the root clock, and a latch
  // that holds the enable while the root clock is high, as the ICG does
  logic en_q;
  logic en_latched;

  always_latch begin
    if (!root_clk)
      en_latched = en_q;
  end

  assign core_clk = root_clk & en_latched;

  // Root edge k is the k-th rising edge; cyc counts them
  initial begin : root_clock
    root_clk = 0;
    wait (period_ns > 0);
    #(2.0);
    forever begin
      #(period_ns / 2.0);
      root_clk = 1;
      cyc++;
      #(period_ns / 2.0);
      root_clk = 0;
    end
  end

  initial begin : front_end_clock
    dfe_clk = 0;
    #(1.37);
    forever begin
      #(dfe_period_ns / 2.0) dfe_clk = 1;
      #(dfe_period_ns / 2.0) dfe_clk = 0;
    end
  end

  // ==========================================================================
  // The top's side: pin registers, driven just after each root edge
  // ==========================================================================

  // What the bench drives at the next edge, known one cycle ahead as the
  // top's port register knows it
  bit          nx_valid;
  bit          nx_active;
  bit          nx_wl;
  bit [1:0]    dfe_sync;
  bit [2:0]    hold_q;

  bf_gate_model gm;
  longint unsigned rng = 64'h1234_5678_9ABC_DEF1;

  function automatic longint unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  // The top's gate rule (bf_symbol_timer): activity of the cycle, or four
  // cycles after it, opens the gate at the next edge. The top registers the
  // partition's outputs of edge k - 1 with its enable at edge k.
  bit st_prev_idle;
  bit st_prev_event;

  function automatic bit activity();
    return nx_valid | bc_valid | nx_wl | wl_valid | (nx_active ^ ctl_active)
         | !st_prev_idle | st_prev_event | !dfe_sync[1];
  endfunction

  // Just after edge k, once the enable for edge k + 1 is set: the model's
  // expectation of that enable, and of st_idle as edge k left it
  int closed_in_idle;
  int idle_checks;

  function automatic void judge(longint k);
    int want = gm.part_gate(k + 1);
    if (want == GATE_OPEN && !en_q)
      error($sformatf("gate closed at edge %0d, where the model has the partition busy", k + 1));
    if (gm.must_be_busy(k) && st_idle)
      error($sformatf("st_idle high after edge %0d, with a sample or load in flight", k));
    if (want == GATE_CLOSED) begin
      idle_checks++;
      if (!st_idle)
        error($sformatf("st_idle low after edge %0d, in an idle symbol with nothing in flight", k));
      if (en_q)
        error($sformatf("gate open at edge %0d, in an idle symbol with nothing in flight", k + 1));
      else
        closed_in_idle++;
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    bit valid;
    bit sym;
    bit body;
    bit active;
    bit wl;
    bit [2:0] index;
  } slot_t;

  slot_t plan [$];

  // One symbol of n samples for an active or idle group, samples 8 or 9
  // cycles apart, the body start at sample prefix, and the load of the next
  // symbol's weights starting 3 cycles after it
  function automatic void push_symbol(bit active, int n, int prefix, bit load);
    for (int s = 0; s < n; s++) begin
      int gap = ((s * 6466) % 10000 < 6466) ? 9 : 8;
      for (int c = 0; c < gap; c++) begin
        slot_t e = '{default: 0};
        e.active = active;
        if (c == 0) begin
          e.valid = active;
          e.sym   = (s == 0);
          e.body  = (s == prefix);
        end
        plan.push_back(e);
      end
      if (load && s == prefix) begin
        int at = plan.size() - gap + 3;
        for (int b = 0; b < 8; b++) begin
          plan[at + b].wl    = 1;
          plan[at + b].index = 3'(b);
        end
      end
    end
  endfunction

  // Drives the plan entry for edge k + 1 at the fall of the root clock after
  // edge k, and notes the one after it, which the top's port register holds
  function automatic void drive(slot_t now, slot_t next);
    bc_valid   = now.valid;
    bc_sym     = now.sym;
    bc_body    = now.body;
    bc_data    = {rnd(), rnd()};
    ctl_active = now.active;
    wl_valid   = now.wl;
    wl_index   = now.index;
    wl_data    = 48'(rnd());
    nx_valid   = next.valid;
    nx_active  = next.active;
    nx_wl      = next.wl;
  endfunction

  int starts [$];

  initial begin : main
    slot_t  idle = '{default: 0};
    int     reset_at;
    bit     reset_low;
    bit     busy_in_reset;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    gm             = new();
    errors         = 0;
    closed_in_idle = 0;
    idle_checks    = 0;
    reset_low      = 0;
    busy_in_reset  = 0;

    scan_clk      = 0;
    scan_en       = 0;
    scan_mode     = 0;
    scan_in       = '0;
    core_rst_n    = 0;
    dfe_rst_n     = 0;
    bc_valid      = 0;
    bc_sym        = 0;
    bc_body       = 0;
    bc_data       = '0;
    wl_valid      = 0;
    wl_index      = '0;
    wl_data       = '0;
    ctl_ramp_step = 5'd2;
    ctl_active    = 0;
    en_q          = 1;
    hold_q        = 3'd4;
    dfe_sync      = 2'b00;
    st_prev_idle  = 0;
    st_prev_event = 0;

    fork
      begin
        #20000.0;
        $display("ERROR watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Symbols: idle with the load of the first active one, three active,
    // three idle with the load of the next active one, two active, three
    // idle with a front-end reset in the middle one
    starts.push_back(plan.size()); push_symbol(0, 24, 6, 1);
    starts.push_back(plan.size()); push_symbol(1, 24, 6, 1);
    starts.push_back(plan.size()); push_symbol(1, 24, 6, 1);
    starts.push_back(plan.size()); push_symbol(1, 24, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 1);
    starts.push_back(plan.size()); push_symbol(1, 24, 6, 1);
    starts.push_back(plan.size()); push_symbol(1, 24, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 0);
    starts.push_back(plan.size()); push_symbol(0, 40, 6, 0);
    reset_at = starts[10] + 150;

    // Both resets for 40 core cycles, released after a root edge
    repeat (40) @(negedge root_clk);
    core_rst_n = 1;
    dfe_rst_n  = 1;
    gm.reset_edge(cyc + 1);

    for (int i = 0; i < plan.size(); i++) begin
      slot_t  next;
      bit     act;
      longint k;
      next = (i + 1 < plan.size()) ? plan[i + 1] : idle;
      @(negedge root_clk);
      k = cyc;
      // The partition's outputs as edge k left them
      gm.fe_at(k, fe_valid);
      if (reset_low && !st_idle)
        busy_in_reset = 1;
      // The top's enable register and its synchronizer of dfe_rst_n, as
      // edge k sets them
      act           = activity();
      en_q          = act | (hold_q != 3'd0);
      hold_q        = act ? 3'd4 : ((hold_q != 3'd0) ? hold_q - 3'd1 : 3'd0);
      dfe_sync      = {dfe_sync[0], dfe_rst_n};
      st_prev_idle  = st_idle;
      st_prev_event = st_overflow | st_underflow | st_ramp_cut;
      drive(plan[i], next);
      // The pins for edge k + 1, which the top's enable for that edge sees
      if (plan[i].valid)
        gm.sample_at(k + 1);
      if (plan[i].wl)
        gm.load_beat_at(k + 1);
      gm.active_at(k + 1, plan[i].active);
      // A front-end reset of 10 dfe cycles in the middle idle symbol
      if (i == reset_at) begin
        fork
          begin
            #(0.3);
            dfe_rst_n = 0;
            reset_low = 1;
            gm.reset_edge(cyc + 1);
            #(10.0 * dfe_period_ns);
            dfe_rst_n = 1;
            gm.reset_edge(cyc + 1);
            #(4.0 * period_ns);
            reset_low = 0;
          end
        join_none
      end
      judge(k);
    end

    if (!busy_in_reset)
      error("st_idle stayed high through a front-end reset");
    if (gm.stretches < 3)
      error($sformatf("the gate closed in only %0d of the 3 idle stretches", gm.stretches));
    $display("NOTE  gate closed at %0d of %0d idle edges in %0d stretches; %0d samples, %0d load beats",
             closed_in_idle, idle_checks, gm.stretches, gm.samples, gm.beats);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
