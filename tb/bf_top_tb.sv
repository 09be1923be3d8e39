// ============================================================================
// bf_top_tb.sv : self-checking testbench of bf_top
// ============================================================================

`timescale 1ns/1ps

module bf_top_tb;

  import bf_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic [127:0]  s_axis_tdata;
  logic [3:0]    s_axis_tuser;
  logic          s_axis_tlast;
  logic          s_axis_tvalid;
  wire           s_axis_tready;
  wire  [3:0]    stat_overflow;
  wire  [3:0]    stat_underflow;
  wire  [3:0]    stat_ramp_cut;
  wire           stat_bad_packet;
  wire           stat_slot_error;
  logic          dfe_clk   [4];
  logic          dfe_rst_n [4];
  wire  [63:0]   fe_data   [4];
  wire           fe_valid  [4];
  logic          scan_clk;
  logic          scan_en;
  logic          scan_mode;
  logic [17:0]   scan_in;
  wire  [17:0]   scan_out;

  bf_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .stat_overflow   (stat_overflow),
    .stat_underflow  (stat_underflow),
    .stat_ramp_cut   (stat_ramp_cut),
    .stat_bad_packet (stat_bad_packet),
    .stat_slot_error (stat_slot_error),
    .dfe_clk0        (dfe_clk[0]),
    .dfe_clk1        (dfe_clk[1]),
    .dfe_clk2        (dfe_clk[2]),
    .dfe_clk3        (dfe_clk[3]),
    .dfe_rst_n0      (dfe_rst_n[0]),
    .dfe_rst_n1      (dfe_rst_n[1]),
    .dfe_rst_n2      (dfe_rst_n[2]),
    .dfe_rst_n3      (dfe_rst_n[3]),
    .fe0_data        (fe_data[0]),
    .fe1_data        (fe_data[1]),
    .fe2_data        (fe_data[2]),
    .fe3_data        (fe_data[3]),
    .fe0_valid       (fe_valid[0]),
    .fe1_valid       (fe_valid[1]),
    .fe2_valid       (fe_valid[2]),
    .fe3_valid       (fe_valid[3]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  class bench_log;
    int errors;
    int printed;

    // A summary line is printed even past the limit
    function void error(string text, bit summary = 0);
      errors++;
      if (printed < 40 || summary) begin
        printed++;
        $display("ERROR %0.3f ns: %s", $realtime, text);
      end
    endfunction

    function void note(string text);
      $display("NOTE  %0.3f ns: %s", $realtime, text);
    endfunction
  endclass

  // ==========================================================================
  // Stream source
  // ==========================================================================

  typedef struct {
    bit [127:0] data;
    bit [3:0]   user;
    bit         last;
    bit         is_cfg;
    longint     due;
    real        nominal;
    int         id;
    int         tag;
    bit         check_late;
  } beat_t;

  typedef struct {
    int     first;
    int     body;
    int     last;
    longint first_due;
    longint body_due;
  } symbol_ids_t;

  class stream_source;
    bf_model       m;
    bench_log      log;
    beat_t         samp_q [$];
    beat_t         cfg_q  [$];
    int            next_sample_id;
    real           nom_next;
    real           sample_cycles;
    longint        now_edge;
    int            asap_left;
    int            late_jitter;

    // A paced sample is offered at the first edge at which its lateness
    // reaches pace_late, rounded toward the target's side of the rules, so a
    // target ahead of the source gives a burst up to it
    bit            paced;
    real           pace_late;

    bit [3:0]      sch_act  [SYMBOLS];
    bit [3:0][5:0] sch_beam [SYMBOLS];
    wset_t         beam_set [GROUPS][BEAMS];

    function new(bf_model model, bench_log l, real cycles);
      m             = model;
      log           = l;
      sample_cycles = cycles;
    endfunction

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    function void stream_at(longint edge_index);
      nom_next = real'(edge_index);
    endfunction

    // The nominal rate goes on from the sample accepted at edge_index
    function void continue_after(longint edge_index);
      nom_next = real'(edge_index) + sample_cycles;
    endfunction

    // A source that ran dry starts its nominal timeline afresh
    function int push_sample(bit [3:0] user);
      beat_t b;
      if (samp_q.size() == 0 && nom_next < real'(now_edge + 2) && !paced)
        nom_next = real'(now_edge + 2);
      b.data       = m.random_sample();
      b.user       = {1'b0, user[2:0]};
      b.last       = m.rand32();
      b.is_cfg     = 0;
      b.nominal    = nom_next;
      b.id         = next_sample_id++;
      b.tag        = 0;
      b.check_late = 1;
      if (asap_left > 0) begin
        b.due        = 0;
        b.check_late = 0;
        asap_left--;
      end
      else if (paced && pace_late < 0.0)
        b.due = longint'($ceil(nom_next + pace_late));
      else if (paced)
        b.due = longint'($floor(nom_next + pace_late));
      else
        b.due = longint'($ceil(nom_next)) + ((late_jitter > 0) ? m.below(late_jitter + 1) : 0);
      nom_next += sample_cycles;
      samp_q.push_back(b);
      return b.id;
    endfunction

    // Samples from..to-1 of a symbol: symbol start at 0, first body start at
    // prefix, and now and then a further body start or a slot bit alone
    function symbol_ids_t push_symbol_part(bit slot, int prefix, int from, int to);
      symbol_ids_t ids = '{default: -1};
      for (int j = from; j < to; j++) begin
        bit [3:0] user = '0;
        int id;
        if (j == 0) begin
          user[0] = 1;
          user[2] = slot;
        end
        if (j == prefix)
          user[1] = 1;
        if (j > prefix && m.below(40) == 0)
          user[1] = 1;
        if (j > 0 && m.below(40) == 0)
          user[2] = 1;
        id = push_sample(user);
        if (j == 0) begin
          ids.first     = id;
          ids.first_due = samp_q[$].due;
        end
        if (j == prefix) begin
          ids.body     = id;
          ids.body_due = samp_q[$].due;
        end
        ids.last = id;
      end
      return ids;
    endfunction

    function symbol_ids_t push_symbol(bit slot, int prefix, int body);
      return push_symbol_part(slot, prefix, 0, prefix + body);
    endfunction

    // Gives a queued sample the data of a directed test
    function void set_sample_data(int id, bit [127:0] data);
      foreach (samp_q[n])
        if (samp_q[n].id == id) begin
          samp_q[n].data = data;
          return;
        end
      log.error($sformatf("bench: sample %0d already offered", id));
    endfunction

    // Moves a queued sample, and those behind it, to a later offer
    function void set_sample_due(int id, longint due);
      int i = -1;
      for (int n = 0; n < samp_q.size(); n++)
        if (samp_q[n].id == id)
          i = n;
      if (i < 0) begin
        log.error($sformatf("bench: sample %0d already offered", id));
        return;
      end
      samp_q[i].due = due;
      for (int n = i + 1; n < samp_q.size(); n++)
        if (samp_q[n].due < due)
          samp_q[n].due = due;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void push_cfg(bit [127:0] d, bit last, longint not_before = 0, int tag = 0);
      beat_t b;
      b.data       = d;
      b.user       = {1'b1, 3'(m.rand32())};
      b.last       = last;
      b.is_cfg     = 1;
      b.due        = not_before;
      b.nominal    = 0.0;
      b.id         = -1;
      b.tag        = tag;
      b.check_late = 0;
      cfg_q.push_back(b);
    endfunction

    function void write_beam(int g, int b, wset_t w, longint not_before = 0, int tag = 0);
      beam_set[g][b] = w;
      push_cfg(m.reserved_noise(m.weight_header(g, b), 1), 0, not_before);
      for (int a = 0; a < 4; a++)
        push_cfg(m.reserved_noise(m.weight_payload(w, a), 4), a == 3, not_before, (a == 3) ? tag : 0);
    endfunction

    function void write_random_beams(int count);
      for (int g = 0; g < GROUPS; g++)
        for (int b = 0; b < count; b++)
          write_beam(g, b, m.random_set());
    endfunction

    function void schedule(int s, bit [3:0] act, bit [3:0][5:0] beam, longint not_before = 0);
      push_cfg(m.reserved_noise(m.schedule_header(s, act, beam), 2), 1, not_before);
    endfunction

    function void control(bit write_step, int step, bit clear, bit [15:0] mask,
                          longint not_before = 0, int tag = 0);
      push_cfg(m.reserved_noise(m.control_header(write_step, step, clear, mask), 3), 1, not_before, tag);
    endfunction

    function void write_schedule(longint not_before = 0);
      for (int s = 0; s < SYMBOLS; s++)
        schedule(s, sch_act[s], sch_beam[s], not_before);
    endfunction

    // Every entry inactive
    function void stop_schedule(longint not_before = 0);
      bit [3:0][5:0] beam = '0;
      for (int s = 0; s < SYMBOLS; s++)
        schedule(s, 4'h0, beam, not_before);
    endfunction

    // Groups in mask active in entries first..last, beam = entry
    function void plan_all_active(int first, int last, bit [3:0] mask = 4'hF);
      for (int s = 0; s < SYMBOLS; s++) begin
        sch_act[s] = (s >= first && s <= last) ? mask : 4'h0;
        for (int g = 0; g < GROUPS; g++)
          sch_beam[s][g] = 6'(s);
      end
    endfunction

    // Well-formed packets that keep every scheduled beam written
    function void random_packet(int beams);
      int c = m.below(10);
      if (c < 4)
        write_beam(m.below(GROUPS), m.below(beams), m.random_set());
      else if (c < 8) begin
        int s = m.below(SYMBOLS);
        for (int g = 0; g < GROUPS; g++)
          sch_beam[s][g] = 6'(m.below(beams));
        schedule(s, sch_act[s], sch_beam[s]);
      end
      else
        control(1, m.range(1, 2), m.below(2), 16'(m.below(2)) << 14);
    endfunction
  endclass

  // ==========================================================================
  // Front-end checker of one group
  // ==========================================================================

  // Entries that the read side waits for before it starts a run
  localparam int START_ENTRIES = 8;

  typedef struct {
    int         id;
    int         period;
    longint     wtime;
    bit [127:0] y;
  } exp_t;

  // fe<g>_valid low between the runs of two periods
  typedef struct {
    int from_id;
    int to_id;
    int drained;
    int low;
    int expected;
  } run_gap_t;

  class fe_checker;
    int          g;
    bf_model     m;
    bench_log    log;
    longint      resume_ps;
    bit          judge;
    int          skip;

    exp_t        exp_q [$];
    bit          in_run;
    int          beat_no;
    exp_t        cur;
    int          run_period;
    bit [63:0]   last_data;
    bit          hold_exempt = 1;
    longint      out_ps [$];

    bit          core_flush;
    int          core_flush_edges;
    bit          dres_low;
    bit          dres_pending;
    int          dres_edges;
    longint      dres_rise_ps;
    longint      dres_lost_ps;
    bit          after_dres;

    longint      restart_latency [$];
    int          restart_base;
    longint      underflow_ps [$];
    longint      overflow_ps  [$];
    int          runs_started;
    int          underflows_seen;
    int          drops_seen;
    int          reset_losses;
    int          tail_discards;
    int          samples_checked;
    int          dres_restarts;

    // Output of the samples that a directed test reads back, by id
    bit          watch  [int];
    bit [63:0]   got_lo [int];
    bit [127:0]  got    [int];
    bit [127:0]  want   [int];

    // Last beat of the run before, for the start latency
    longint      last_beat_ps = -1;
    int          held_starts;

    // Gap after a run that ended at its period's last entry
    bit          gap_armed;
    int          gap_low;
    int          gap_from_id;
    int          gap_from_period;
    run_gap_t    gaps [$];

    function new(int group, bf_model model, bench_log l, longint resume);
      g         = group;
      m         = model;
      log       = l;
      resume_ps = resume;
    endfunction

    function void push_expected(exp_t e);
      if (watch.exists(e.id))
        want[e.id] = e.y;
      exp_q.push_back(e);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset_fall();
      underflow_ps.delete();
      overflow_ps.delete();
      gap_armed = 0;
      if (judge) begin
        core_flush       = 1;
        core_flush_edges = 0;
      end
      hold_exempt = 1;
    endfunction

    function void dfe_reset_fall();
      gap_armed    = 0;
      judge        = 1;
      dres_low     = 1;
      dres_pending = 1;
      dres_edges   = 0;
      hold_exempt  = 1;
    endfunction

    function void dfe_reset_rise(longint t, longint lost_until);
      dres_low     = 0;
      dres_rise_ps = t;
      dres_lost_ps = lost_until;
      after_dres   = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Matching
    // ------------------------------------------------------------------------

    // Picks the sample that beat-0 data d must be, skipping only the losses
    // allowed at time t
    function bit next_expected(bit [63:0] d, longint t, bit run_start, output exp_t s);
      forever begin
        exp_t h;
        int occupancy;
        if (exp_q.size() == 0) begin
          log.error($sformatf("group %0d: output beat %016h with no sample expected", g, d));
          return 0;
        end
        h = exp_q[0];

        // Losses of a front-end reset
        if (dres_pending && !dres_low) begin
          if (h.wtime <= dres_lost_ps) begin
            void'(exp_q.pop_front());
            reset_losses++;
            continue;
          end
          if (h.wtime <= dres_rise_ps + resume_ps && d != h.y[63:0]) begin
            void'(exp_q.pop_front());
            reset_losses++;
            continue;
          end
          dres_pending = 0;
        end

        // Entries below the threshold when the stop came
        if (run_start && m.period_ended(g, h.period) && d != h.y[63:0]) begin
          int n = 0;
          while (n < exp_q.size() && exp_q[n].period == h.period)
            n++;
          if (n <= START_ENTRIES) begin
            for (int i = 0; i < n; i++)
              void'(exp_q.pop_front());
            tail_discards += n;
            continue;
          end
        end

        // Overflow: the write side may drop only near a full FIFO
        occupancy = 0;
        foreach (out_ps[i])
          if (out_ps[i] >= h.wtime)
            occupancy++;
        if (occupancy >= FIFO_DEPTH + 2 || (occupancy >= FIFO_DEPTH - 2 && d != h.y[63:0])) begin
          void'(exp_q.pop_front());
          drops_seen++;
          m.flag_overflow(g);
          overflow_ps.push_back(h.wtime);
          continue;
        end

        if (h.wtime >= t)
          log.error($sformatf("group %0d: sample %0d leaves before its FIFO write", g, h.id));
        s = exp_q.pop_front();
        return 1;
      end
    endfunction

    // Gap ahead of a run whose period already holds 8 entries when the run
    // before it ends: 1 dfe cycle, or n + 2 when a closed period of n < 8
    // entries is drained between them (interface specification, section 8.4)
    function void judge_gap(exp_t s, bit [63:0] d, int drained, bit clean,
                            int lead_period, int lead_count);
      longint   dfe_ps = dfe_period_fs / 1000;
      run_gap_t gap;
      bit       armed  = gap_armed;

      gap_armed = 0;
      if (!armed || s.period == gap_from_period || s.id < 0 || d != s.y[63:0] || !clean)
        return;
      if (drained > 0 && (drained != lead_count || drained >= START_ENTRIES
                          || lead_period == gap_from_period))
        return;
      if (exp_q.size() < START_ENTRIES - 1 || exp_q[START_ENTRIES-2].period != s.period)
        return;
      gap.expected = drained == 0 ? 1 : drained + 2;

      // Judged only when the eighth write leads the expected start by one
      // dfe cycle more than the three edges the read side needs to see it.
      // The start threshold then cannot set the start, and a gap one cycle
      // short still shows.
      if (exp_q[START_ENTRIES-2].wtime + 4 * dfe_ps > last_beat_ps + gap.expected * dfe_ps)
        return;

      gap.from_id = gap_from_id;
      gap.to_id   = s.id;
      gap.drained = drained;
      gap.low     = gap_low;
      gaps.push_back(gap);
      log.note($sformatf("group %0d: fe%0d_valid low %0d dfe_clk cycles between run %0d (period %0d, last sample %0d) and run %0d (period %0d, first sample %0d), %0d entries drained",
                         g, g, gap.low, runs_started - 1, gap_from_period, gap.from_id,
                         runs_started, s.period, gap.to_id, drained));
      if (gap.low != gap.expected)
        log.error($sformatf("group %0d: fe%0d_valid low %0d dfe_clk cycles between the runs ending with sample %0d and starting with sample %0d, expected %0d with %0d entries drained",
                            g, g, gap.low, gap.from_id, gap.to_id, gap.expected, drained));
    endfunction

    function void beat(bit [63:0] d, longint t);
      exp_t s;
      bit run_start = !in_run;
      int drops_before;
      int losses_before;
      int discards_before;
      int lead_period = -1;
      int lead_count  = 0;

      // From release 1.1 the clamp is symmetric and -32768 never appears
      // (interface specification, section 8.1)
      for (int f = 0; f < 4; f++)
        if (d[16*f +: 16] == 16'h8000)
          log.error($sformatf("group %0d: -32768 in fe%0d_data[%0d:%0d], beat %016h",
                              g, g, 16*f + 15, 16*f, d));

      if (run_start) begin
        in_run  = 1;
        beat_no = 0;
        runs_started++;
      end

      if (beat_no == 0) begin
        if (run_start) begin
          drops_before    = drops_seen;
          losses_before   = reset_losses;
          discards_before = tail_discards;
          if (exp_q.size() > 0)
            lead_period = exp_q[0].period;
          while (lead_count < exp_q.size() && exp_q[lead_count].period == lead_period)
            lead_count++;
        end
        if (!next_expected(d, t, run_start, s)) begin
          s.id     = -1;
          s.y      = '0;
          s.period = -1;
        end
        else if (d != s.y[63:0])
          log.error($sformatf("group %0d sample %0d beat 0: got %016h expected %016h",
                              g, s.id, d, s.y[63:0]));
        if (run_start) begin
          run_period = s.period;
          if (after_dres) begin
            dres_restarts++;
            after_dres = 0;
          end
          // A run held back by the run before it, and by the drain of a
          // short period between them (up to 7 entries and 2 cycles),
          // starts later than its eighth write alone would set, so it is
          // left out of the spread
          if (s.id >= 0) begin
            if (exp_q.size() < START_ENTRIES - 1
                || exp_q[START_ENTRIES-2].wtime >= t
                || exp_q[START_ENTRIES-2].period != s.period)
              log.error($sformatf("group %0d: run started with fewer than %0d entries written",
                                  g, START_ENTRIES));
            else if (last_beat_ps + (START_ENTRIES + 2) * dfe_period_fs / 1000 >= exp_q[START_ENTRIES-2].wtime)
              held_starts++;
            else
              restart_latency.push_back(t - exp_q[START_ENTRIES-2].wtime);
          end
          judge_gap(s, d, tail_discards - discards_before,
                    drops_seen == drops_before && reset_losses == losses_before,
                    lead_period, lead_count);
        end
        else if (s.period != run_period)
          log.error($sformatf("group %0d: one run carries samples of two active periods", g));
        out_ps.push_back(t);
        while (out_ps.size() > 0 && out_ps[0] < t - 400000)
          void'(out_ps.pop_front());
        if (s.id >= 0 && watch.exists(s.id))
          got_lo[s.id] = d;
        cur     = s;
        beat_no = 1;
      end
      else begin
        if (cur.id >= 0 && d != cur.y[127:64])
          log.error($sformatf("group %0d sample %0d beat 1: got %016h expected %016h",
                              g, cur.id, d, cur.y[127:64]));
        if (cur.id >= 0 && watch.exists(cur.id))
          got[cur.id] = {d, got_lo[cur.id]};
        samples_checked++;
        beat_no = 0;
      end
      last_data    = d;
      last_beat_ps = t;
      hold_exempt  = 0;
    endfunction

    function void idle(bit [63:0] d, bit core_in_reset, longint last_edge_ps);
      bit reset_related = dres_low || core_flush || core_in_reset;
      if (in_run) begin
        bit underflow = 0;
        if (beat_no == 1 && !reset_related)
          log.error($sformatf("group %0d: output stopped after beat 0 of sample %0d", g, cur.id));
        if (beat_no == 0 && !reset_related)
          if ((exp_q.size() > 0 && exp_q[0].period == run_period) || !m.period_ended(g, run_period)) begin
            underflows_seen++;
            m.flag_underflow(g);
            underflow_ps.push_back(last_edge_ps);
            underflow = 1;
          end
        gap_armed       = beat_no == 0 && !reset_related && !underflow && cur.id >= 0;
        gap_low         = 0;
        gap_from_id     = cur.id;
        gap_from_period = run_period;
        in_run  = 0;
        beat_no = 0;
      end
      if (gap_armed)
        gap_low++;
      if (!hold_exempt && d != last_data)
        log.error($sformatf("group %0d: fe_data changed while fe_valid was low", g));
      last_data = d;
    endfunction

    // Just before each rising edge of dfe_clk<g>
    function void pre_edge(bit v, bit [63:0] d, longint t, bit core_in_reset);
      if (judge && skip > 0) begin
        skip--;
        last_data = d;
        gap_armed = 0;
      end
      else if (judge) begin
        if (dres_low && dres_edges >= 1 && v)
          log.error($sformatf("fe%0d_valid high after the first dfe_clk edge of its reset", g));
        if (core_flush && core_flush_edges >= 3 && v)
          log.error($sformatf("fe%0d_valid still high 3 dfe_clk cycles after core reset", g));
        if (core_flush && (!v || core_flush_edges >= 3)) begin
          reset_losses += exp_q.size();
          exp_q.delete();
          core_flush = 0;
        end
        if (v)
          beat(d, t);
        else
          idle(d, core_in_reset, t);
      end
      if (dres_low)
        dres_edges++;
      if (core_flush)
        core_flush_edges++;
    endfunction

    // Entries left at the end: only a tail below the threshold may stay
    function void finish();
      int left = exp_q.size();
      if (left > 0) begin
        int  p    = exp_q[0].period;
        bit  same = 1;
        foreach (exp_q[i])
          if (exp_q[i].period != p)
            same = 0;
        if (same && left <= START_ENTRIES && m.period_ended(g, p))
          tail_discards += left;
        else
          log.error($sformatf("group %0d: %0d expected samples never left, first %0d",
                              g, left, exp_q[0].id));
      end
      log.note($sformatf("group %0d: %0d samples checked, %0d runs (%0d held by the run before, %0d gaps measured), %0d underflows, %0d drops, %0d reset losses, %0d left below threshold",
                         g, samples_checked, runs_started, held_starts, gaps.size(), underflows_seen,
                         drops_seen, reset_losses, tail_discards));
      if (samples_checked == 0)
        log.error($sformatf("group %0d: no output sample checked", g));
    endfunction

    // Counts start afresh for the next test of a run; the restart
    // latencies are kept for the run's spread check
    function void next_test();
      exp_q.delete();
      runs_started    = 0;
      underflows_seen = 0;
      drops_seen      = 0;
      reset_losses    = 0;
      tail_discards   = 0;
      samples_checked = 0;
      dres_restarts   = 0;
      held_starts     = 0;
      gap_armed       = 0;
      gaps.delete();
      restart_base    = restart_latency.size();
    endfunction
  endclass

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string         test_name;
  int unsigned   seed;
  real           period_ns;
  longint        period_fs;
  longint        dfe_period_fs = 4069010;
  longint        core_t0_ps    = 1000;
  longint        dfe_t0_ps [4];

  bench_log      log;
  bf_model       m;
  stream_source  src;
  fe_checker     chk [4];

  // Set for the scan phase, which stops core_clk and every dfe_clk
  bit            scan_on;

  // ==========================================================================
  // Time base
  // ==========================================================================

  // $realtime is copied to a real first: inside an expression this
  // simulator reads it as integer time.
  function automatic longint now_ps();
    real t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic longint core_edge_ps(longint k);
    return core_t0_ps + (k * period_fs + 500) / 1000;
  endfunction

  function automatic longint dfe_edge_ps(int g, longint m);
    return dfe_t0_ps[g] + (m * dfe_period_fs + 500) / 1000;
  endfunction

  task automatic wait_until_ps(longint t);
    longint n = now_ps();
    if (t > n)
      #((t - n) / 1000.0);
  endtask

  // Moves an asynchronous edge off every clock edge
  function automatic longint clear_of_edges(longint t);
    for (int pass = 0; pass < 8; pass++) begin
      bit hit = 0;
      longint k = (t - core_t0_ps) * 1000 / period_fs;
      for (longint c = k - 1; c <= k + 1; c++)
        if (core_edge_ps(c) == t || core_edge_ps(c) + period_fs / 2000 == t)
          hit = 1;
      for (int g = 0; g < 4; g++) begin
        longint n = (t - dfe_t0_ps[g]) * 1000 / dfe_period_fs;
        for (longint c = n - 1; c <= n + 1; c++)
          if (dfe_edge_ps(g, c) == t || dfe_edge_ps(g, c) + dfe_period_fs / 2000 == t)
            hit = 1;
      end
      if (!hit)
        break;
      t = t + 3;
    end
    return t;
  endfunction

  task automatic bench_abort(string text);
    log.error(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Core side
  // ==========================================================================

  beat_t   bus;
  bit      bus_busy;
  bit      bus_stale;
  longint  bus_since;

  longint  cyc = -1;
  int      last_acc_id = -1;
  longint  last_acc_edge;
  longint  samp_edge [int];
  real     samp_late [int];
  longint  cfg_edge  [int];
  int      cfg_accepted;
  int      cfg_held;
  int      idle_cycles;
  int      samp_accepted;
  int      worst_lateness;
  longint  burst_edges [$];

  // Full-FIFO probe of test_overflow: FIFO write edges of the samples
  // accepted while it runs
  bit      ffr_on;
  longint  ffr_writes [$];
  int      burst_ids_from = -1;
  int      burst_ids_to   = -1;

  bit      feeder_on;
  int      feeder_symbol;

  bit      judge_core;
  bit      core_in_reset;
  int      core_reset_edges;
  longint  rise_first_edge;
  bit      tready_up;
  longint  last_samp_edge  = -100;
  longint  busy_until      = -100;
  longint  stall_from      = -100;
  longint  stall_to        = -100;
  longint  last_clear_edge = -100;
  bit [15:0]          last_clear_mask;
  bit [STAT_BITS-1:0] prev_stat;

  // Status bits that must be set by a deadline
  typedef struct { int bit_index; longint deadline_ps; } due_bit_t;
  due_bit_t due_bits [$];
  longint   clear_ps [STAT_BITS];

  function automatic void expect_bit_by(int b, longint deadline_ps);
    due_bit_t d;
    d.bit_index   = b;
    d.deadline_ps = deadline_ps;
    due_bits.push_back(d);
  endfunction

  // Bursts in progress are lost by a core reset
  typedef struct { int g; int b; longint accepted; } burst_t;
  burst_t  recent_bursts [$];

  function automatic bit [STAT_BITS-1:0] dut_stat();
    return {stat_slot_error, stat_bad_packet, stat_ramp_cut, stat_underflow, stat_overflow};
  endfunction

  // Idle bus noise has its own generator, so the stimulus does not depend on
  // how many idle cycles the design causes.
  longint unsigned noise_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  function automatic void drive_bus();
    if (bus_busy) begin
      s_axis_tvalid = 1;
      s_axis_tdata  = bus.data;
      s_axis_tuser  = bus.user;
      s_axis_tlast  = bus.last;
    end
    else begin
      s_axis_tvalid = 0;
      s_axis_tdata  = {noise(), noise()};
      s_axis_tuser  = 4'(noise());
      s_axis_tlast  = 1'(noise());
    end
  endfunction

  // Offer for edge k: a held beat stays, a due sample comes first
  function automatic void core_drive(longint k);
    if (!bus_busy) begin
      if (src.samp_q.size() > 0 && src.samp_q[0].due <= k) begin
        bus       = src.samp_q.pop_front();
        bus_busy  = 1;
        bus_since = k;
      end
      else if (src.cfg_q.size() > 0 && src.cfg_q[0].due <= k) begin
        bus       = src.cfg_q.pop_front();
        bus_busy  = 1;
        bus_since = k;
      end
    end
    if (!bus_busy)
      idle_cycles++;
    drive_bus();
  endfunction

  function automatic void accept_sample(longint k);
    sample_result_t r = m.sample_beat(bus.data, bus.user, k);
    real lateness = real'(k) - bus.nominal;
    last_samp_edge    = k;
    last_acc_id       = bus.id;
    last_acc_edge     = k;
    samp_edge[bus.id] = k;
    samp_late[bus.id] = lateness;
    if (ffr_on)
      ffr_writes.push_back(k + 18);
    samp_accepted++;
    if (bus.check_late) begin
      if (lateness > 24.0)
        log.error($sformatf("sample %0d accepted %0.2f cycles after its nominal time", bus.id, lateness));
      if (int'(lateness) > worst_lateness)
        worst_lateness = int'(lateness);
    end
    if (bus.id >= burst_ids_from && bus.id <= burst_ids_to)
      burst_edges.push_back(k);
    if (r.slot_error) begin
      log.note($sformatf("slot timing error expected at sample %0d", bus.id));
      expect_bit_by(STAT_SLOT, core_edge_ps(k + 16));
    end
    for (int g = 0; g < 4; g++)
      if (r.ramp_cut[g])
        expect_bit_by(STAT_RAMP_CUT + g, core_edge_ps(k + 18 + 16));
    for (int g = 0; g < 4; g++)
      if (r.active[g]) begin
        exp_t e;
        e.id     = bus.id;
        e.period = int'(r.period[g]);
        e.wtime  = core_edge_ps(k + 18);
        e.y      = r.y[g];
        chk[g].push_expected(e);
      end
  endfunction

  function automatic void accept_config(longint k);
    config_result_t c = m.config_beat(bus.data, bus.last);
    cfg_accepted++;
    if (k > bus_since)
      cfg_held++;
    if (c.set_payload && k <= busy_until) begin
      stall_from = k + 1;
      stall_to   = busy_until + 1;
    end
    if (c.set_written) begin
      burst_t bt;
      busy_until  = k + 14;
      bt.g        = c.set_group;
      bt.b        = c.set_beam;
      bt.accepted = k;
      recent_bursts.push_back(bt);
      while (recent_bursts.size() > 8)
        void'(recent_bursts.pop_front());
    end
    if (c.bad_packet && bus.last)
      expect_bit_by(STAT_BAD, core_edge_ps(k + 16));
    if (c.clear) begin
      last_clear_edge = k;
      last_clear_mask = c.clear_mask;
      for (int b = 0; b < STAT_BITS; b++)
        if (c.clear_mask[b])
          clear_ps[b] = core_edge_ps(k);
      for (int i = due_bits.size() - 1; i >= 0; i--)
        if (c.clear_mask[due_bits[i].bit_index])
          due_bits.delete(i);
    end
    if (bus.tag != 0)
      cfg_edge[bus.tag] = k;
  endfunction

  // Just before rising edge k of core_clk
  function automatic void core_pre_edge(longint k);
    bit tready = s_axis_tready;
    bit [STAT_BITS-1:0] st = dut_stat();

    if (judge_core) begin
      if (!core_rst_n) begin
        if (tready)
          log.error("s_axis_tready high during core reset");
        if (core_reset_edges >= 1 && st != 0)
          log.error($sformatf("status %04h not zero during core reset", st));
      end
      else begin
        bit must_low = (k - last_samp_edge >= 1) && (k - last_samp_edge <= 7);
        bit may_low  = must_low || (k >= stall_from && k <= stall_to) ||
                       (!tready_up && k <= rise_first_edge + 3);
        if (must_low && tready)
          log.error($sformatf("s_axis_tready high %0d cycles after an accepted sample", k - last_samp_edge));
        if (!may_low && !tready)
          log.error("s_axis_tready low with no rule to hold it low");
        if (tready)
          tready_up = 1;
        for (int b = 0; b < STAT_BITS; b++)
          if (prev_stat[b] && !st[b] && !(last_clear_mask[b] && k - last_clear_edge <= 24))
            log.error($sformatf("status bit %0d fell without a clear", b));
        for (int g = 0; g < 4; g++) begin
          while (chk[g].underflow_ps.size() > 0) begin
            longint t = chk[g].underflow_ps.pop_front();
            if (t > clear_ps[STAT_UNDERFLOW + g])
              expect_bit_by(STAT_UNDERFLOW + g, t + (6 * dfe_period_fs + 4 * period_fs) / 1000);
          end
          while (chk[g].overflow_ps.size() > 0) begin
            longint t = chk[g].overflow_ps.pop_front();
            if (t > clear_ps[STAT_OVERFLOW + g])
              expect_bit_by(STAT_OVERFLOW + g, t + (16 * period_fs) / 1000);
          end
        end
        for (int i = due_bits.size() - 1; i >= 0; i--)
          if (due_bits[i].deadline_ps < core_edge_ps(k)) begin
            if (!st[due_bits[i].bit_index])
              log.error($sformatf("status bit %0d not set within its bound", due_bits[i].bit_index));
            due_bits.delete(i);
          end
      end
    end
    prev_stat = st;

    if (core_rst_n && s_axis_tvalid && tready && bus_busy) begin
      if (bus.is_cfg)
        accept_config(k);
      else
        accept_sample(k);
      bus_busy = 0;
    end
    if (!core_rst_n)
      core_reset_edges++;
  endfunction

  initial begin : core_clock
    core_clk = 0;
    wait (period_fs > 0);
    for (longint k = 0; ; k++) begin
      wait_until_ps(core_edge_ps(k));
      wait (!scan_on);
      core_pre_edge(k);
      core_clk = 1;
      cyc = k;
      src.now_edge = k;
      wait_until_ps(core_edge_ps(k) + period_fs / 2000);
      core_clk = 0;
      core_drive(k + 1);
    end
  end

  // ==========================================================================
  // Front-end clocks
  // ==========================================================================

  task automatic dfe_clock(int g);
    dfe_clk[g] = 0;
    wait (period_fs > 0);
    for (longint n = 0; ; n++) begin
      wait_until_ps(dfe_edge_ps(g, n));
      wait (!scan_on);
      chk[g].pre_edge(fe_valid[g], fe_data[g], now_ps(), !core_rst_n);
      dfe_clk[g] = 1;
      wait_until_ps(dfe_edge_ps(g, n) + dfe_period_fs / 2000);
      dfe_clk[g] = 0;
    end
  endtask

  initial begin : dfe_clocks
    fork
      dfe_clock(0);
      dfe_clock(1);
      dfe_clock(2);
      dfe_clock(3);
    join_none
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_fall();
    core_rst_n = 0;
    m.core_reset();
    foreach (recent_bursts[i])
      if (cyc - recent_bursts[i].accepted <= 20)
        m.forget_beam(recent_bursts[i].g, recent_bursts[i].b);
    recent_bursts.delete();
    due_bits.delete();
    src.samp_q.delete();
    src.cfg_q.delete();
    feeder_symbol    = 0;
    bus_stale        = bus_busy;
    judge_core       = 1;
    core_in_reset    = 1;
    core_reset_edges = 0;
    tready_up        = 0;
    last_samp_edge   = -100;
    busy_until       = -100;
    stall_to         = -100;
    for (int g = 0; g < 4; g++)
      chk[g].core_reset_fall();
  endfunction

  task automatic core_reset_fall_now();
    core_reset_fall();
    #0.010;
    if (s_axis_tready)
      log.error("s_axis_tready did not fall with core_rst_n");
  endtask

  // A beat held on the bus since before the reset is dropped, so that the
  // next queued beat is offered from the first cycle after the rise.
  function automatic void core_reset_rise();
    core_rst_n      = 1;
    core_in_reset   = 0;
    rise_first_edge = cyc + 1;
    if (bus_stale)
      bus_busy = 0;
    bus_stale = 0;
    core_drive(cyc + 1);
    src.stream_at(cyc + 24);
  endfunction

  function automatic void dfe_reset_fall(int g);
    dfe_rst_n[g] = 0;
    chk[g].dfe_reset_fall();
  endfunction

  // The read side leaves reset at the second dfe_clk edge after the rise,
  // and the write side sees that through its own synchronizer, so every
  // sample written up to one core cycle after that edge is lost.
  function automatic void dfe_reset_rise(int g);
    longint t = now_ps();
    longint n = (t - dfe_t0_ps[g]) * 1000 / dfe_period_fs;
    while (dfe_edge_ps(g, n) <= t)
      n++;
    dfe_rst_n[g] = 1;
    chk[g].dfe_reset_rise(t, dfe_edge_ps(g, n + 1) + period_fs / 1000);
  endfunction

  task automatic wait_cfg(int tag);
    longint limit = cyc + 4000;
    while (!cfg_edge.exists(tag)) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort($sformatf("timeout waiting for configuration beat %0d", tag));
    end
  endtask

  // Core reset of the given length in core cycles. A control write waits
  // on the stream so that the first cycle after the rise carries a beat; it
  // leaves ramp_step at its reset value when post_reset_step is 0.
  int post_reset_step = 18;
  int access_tag      = 9000;

  task automatic core_reset_pulse(longint fall_ps, int cycles);
    longint rise_ps;
    fall_ps = clear_of_edges(fall_ps);
    wait_until_ps(fall_ps);
    core_reset_fall_now();
    rise_ps = clear_of_edges(fall_ps + (longint'(cycles) * period_fs) / 1000 + 20);
    access_tag++;
    src.control(post_reset_step != 0, post_reset_step, 0, 16'h0, 0, access_tag);
    wait_until_ps(rise_ps);
    core_reset_rise();
    wait_cfg(access_tag);
    if (cfg_edge[access_tag] > rise_first_edge + 4)
      log.error("first beat after core reset accepted after the fourth edge");
  endtask

  task automatic dfe_reset_pulse(int g, longint fall_ps, int cycles);
    longint rise_ps;
    fall_ps = clear_of_edges(fall_ps);
    wait_until_ps(fall_ps);
    dfe_reset_fall(g);
    rise_ps = clear_of_edges(fall_ps + (longint'(cycles) * dfe_period_fs) / 1000 + 20);
    wait_until_ps(rise_ps);
    dfe_reset_rise(g);
  endtask

  // All resets together from power-up, each held for its given length
  task automatic power_on(int core_cycles, int dfe_cycles);
    longint start = clear_of_edges(now_ps() + 200);
    longint core_rise;
    longint dfe_rise;
    wait_until_ps(start);
    core_reset_fall();
    for (int g = 0; g < 4; g++) begin
      dfe_reset_fall(g);
      chk[g].skip = 1;
    end
    #0.010;
    if (s_axis_tready)
      log.error("s_axis_tready did not fall with core_rst_n");
    core_rise = clear_of_edges(start + (longint'(core_cycles) * period_fs) / 1000 + 20);
    dfe_rise  = clear_of_edges(start + (longint'(dfe_cycles) * dfe_period_fs) / 1000 + 20);
    if (core_rise < dfe_rise) begin
      wait_until_ps(core_rise);
      core_reset_rise();
      wait_until_ps(dfe_rise);
      for (int g = 0; g < 4; g++)
        dfe_reset_rise(g);
    end
    else begin
      wait_until_ps(dfe_rise);
      for (int g = 0; g < 4; g++)
        dfe_reset_rise(g);
      wait_until_ps(core_rise);
      core_reset_rise();
    end
  endtask

  // ==========================================================================
  // Waiting and checking
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_accepted(int id);
    longint limit = cyc + 4000;
    foreach (src.samp_q[i])
      if (src.samp_q[i].id == id && src.samp_q[i].due + 4000 > limit)
        limit = src.samp_q[i].due + 4000;
    while (last_acc_id < id) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort($sformatf("timeout waiting for sample %0d", id));
    end
  endtask

  // Waits for n more samples to be accepted
  task automatic wait_samples(int n);
    int target = samp_accepted + n;
    longint limit = cyc + 20 * n + 4000;
    while (samp_accepted < target) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort($sformatf("timeout waiting for %0d samples", n));
    end
  endtask

  task automatic wait_source_empty();
    longint limit = cyc + 200000;
    while (src.samp_q.size() > 0 || src.cfg_q.size() > 0 || bus_busy) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort("timeout waiting for the stream to drain");
    end
  endtask

  task automatic settle(int ns);
    wait_until_ps(now_ps() + longint'(ns) * 1000);
  endtask

  function automatic string stat_text(bit [STAT_BITS-1:0] s);
    return $sformatf("slot %b bad %b cut %04b under %04b over %04b",
                     s[13], s[12], s[11:8], s[7:4], s[3:0]);
  endfunction

  function automatic void check_status(string where);
    bit [STAT_BITS-1:0] st = dut_stat();
    if (st != m.exp_stat)
      log.error($sformatf("%s: status %s, expected %s", where, stat_text(st), stat_text(m.exp_stat)));
    else
      log.note($sformatf("%s: status %s", where, stat_text(st)));
  endfunction

  task automatic program_and_wait(int step);
    src.control(1, step, 0, 16'h0);
    src.write_schedule();
    wait_source_empty();
  endtask

  // Symbol index after every sample offered so far, -1 while timing is
  // invalid
  function automatic int index_after_queue();
    bit valid = m.timing_valid;
    int index = m.sym_index;
    for (int i = -1; i < src.samp_q.size(); i++) begin
      bit [3:0] user;
      if (i < 0 && !(bus_busy && !bus.is_cfg))
        continue;
      user = (i < 0) ? bus.user : src.samp_q[i].user;
      if (user[0]) begin
        if (user[2]) begin
          valid = 1;
          index = 0;
        end
        else if (valid && index == 13)
          valid = 0;
        else if (valid)
          index++;
      end
    end
    return valid ? index : -1;
  endfunction

  // Ends the stream: the schedule turns idle during one more symbol, so the
  // symbol after it is idle for every group and each output stops normally.
  task automatic finish_stream();
    symbol_ids_t last;
    symbol_ids_t ids;
    int index = index_after_queue();
    last = src.push_symbol(index == 13, 24, 16);
    src.stop_schedule(last.first_due);
    ids = src.push_symbol(index == 12, 16, 24);
    wait_source_empty();
    settle(1000);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  // Keeps symbols queued; a slot starts whenever feeder_symbol wraps to 0
  task automatic feeder();
    symbol_ids_t ids;
    while (feeder_on) begin
      if (core_rst_n && src.samp_q.size() < 48) begin
        ids = src.push_symbol(feeder_symbol == 0, 16, 24);
        feeder_symbol = (feeder_symbol + 1) % SYMBOLS;
      end
      @(posedge core_clk);
    end
  endtask

  // Keeps well-formed configuration beats queued
  bit filler_on;

  task automatic filler(int beams);
    while (filler_on) begin
      if (src.cfg_q.size() < 6)
        src.random_packet(beams);
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    symbol_ids_t ids;
    real msps;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(1, 7);
    program_and_wait(2);

    // Opening burst of 96 samples offered back to back, the source running
    // ahead of the nominal rate from then on
    src.stream_at(cyc + 20);
    burst_ids_from = src.next_sample_id;
    burst_ids_to   = src.next_sample_id + 95;
    src.asap_left  = 96;
    ids = src.push_symbol(1, 4, 12);
    ids = src.push_symbol_part(0, 40, 0, 80);
    wait_accepted(burst_ids_to);
    src.continue_after(last_acc_edge);

    // Then 122.88 MSps, every group active and ramping
    ids = src.push_symbol_part(0, 40, 80, 400);
    for (int s = 2; s <= 7; s++)
      ids = src.push_symbol(0, 40, 360);

    if (burst_edges.size() != 96)
      log.error($sformatf("burst: %0d of 96 samples recorded", burst_edges.size()));
    else begin
      msps = 95.0 * 1000.0 / (real'(burst_edges[95] - burst_edges[0]) * period_ns);
      $display("FIGURE msps_per_antenna %0.2f", msps);
    end

    finish_stream();
    check_status("end of workload");
    for (int g = 0; g < 4; g++)
      if (chk[g].drops_seen != 0 || chk[g].underflows_seen != 0)
        log.error($sformatf("group %0d: drops or underflows in the workload", g));
  endtask

  // ==========================================================================
  // Test: ramp (R1, R15)
  // ==========================================================================

  task automatic test_ramp();
    symbol_ids_t ids;
    symbol_ids_t ids5;

    power_on(40, 10);

    // A different beam in every symbol, each a near copy of the one before
    for (int g = 0; g < 4; g++) begin
      src.write_beam(g, 1, m.random_set());
      for (int b = 2; b <= 7; b++)
        src.write_beam(g, b, m.derived_set(src.beam_set[g][b-1]));
    end
    src.plan_all_active(1, 7);
    program_and_wait(1);

    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 8, 16);

    // ramp_step 1: full ramps, the first from the reset set
    ids = src.push_symbol(0, 20, 30);
    ids = src.push_symbol(0, 20, 30);
    src.control(1, 18, 0, 16'h0, ids.first_due + 60);

    // ramp_step 18: a full ramp, then a body start at step 16 before sample 288
    ids = src.push_symbol(0, 288, 30);
    ids = src.push_symbol(0, 272, 30);

    // ramp_step 22 written in the cycle before the symbol start
    ids5 = src.push_symbol(0, 352, 30);
    src.set_sample_due(ids5.first, ids5.first_due + 2);
    src.control(1, 22, 0, 16'h0, ids5.first_due + 1, 1);

    // Cut at step 5, then an empty prefix cut at once
    ids = src.push_symbol(0, 100, 30);
    src.control(1, 1, 0, 16'h0, ids.first_due + 60);
    ids = src.push_symbol(0, 0, 30);

    wait_accepted(ids5.first);
    if (!cfg_edge.exists(1) || cfg_edge[1] != samp_edge[ids5.first] - 1)
      log.error("ramp_step write was not accepted in the cycle before the symbol start");

    finish_stream();
    check_status("end of ramp");
    if (m.cov_ramp_tie == 0)
      log.error("no ramp step with D = -1 at k = 8");
    if (m.cov_saturated == 0)
      log.error("no saturated output");
    if (m.cov_cut_ramps < 8)
      log.error("fewer cut ramps than planned");
    log.note($sformatf("ramp samples %0d, full ramps %0d, cut ramps %0d, ties D=-1 k=8 %0d, saturated %0d, rounding ties %0d",
                   m.cov_ramp_samples, m.cov_full_ramps, m.cov_cut_ramps, m.cov_ramp_tie, m.cov_saturated, m.cov_round_tie));
  endtask

  // ==========================================================================
  // Test: active and inactive patterns (R2)
  // ==========================================================================

  task automatic test_pattern();
    symbol_ids_t ids [SYMBOLS];
    bit [13:0] pattern [4];

    power_on(40, 10);
    src.write_random_beams(16);

    // Entries 1 to 9: g0 A I A A I I A I A, g1 A I I A A I I I A,
    // g2 A in 1 to 8, g3 I A I I A I A I
    pattern[0] = 14'b00000101001101 << 1;
    pattern[1] = 14'b00000100011001 << 1;
    pattern[2] = 14'b00000011111111 << 1;
    pattern[3] = 14'b00000001010010 << 1;
    for (int s = 0; s < SYMBOLS; s++)
      for (int g = 0; g < 4; g++) begin
        src.sch_act[s][g]  = pattern[g][s];
        src.sch_beam[s][g] = 6'((s + 3 * g) % 16);
      end
    post_reset_step = 1;
    program_and_wait(1);

    // Slot 1, with a front-end reset of group 0 in its inactive symbol 2
    src.stream_at(cyc + 20);
    for (int s = 0; s < SYMBOLS; s++)
      ids[s] = src.push_symbol(s == 0, 16, 24);
    wait_accepted(ids[2].first + 20);
    if (m.active[0])
      log.error("bench: group 0 expected inactive in symbol 2");
    dfe_reset_pulse(0, now_ps() + 700, 10);
    wait_source_empty();

    // Slot 2, core reset in symbol 6 while groups 1 and 3 are inactive
    for (int s = 0; s <= 6; s++)
      ids[s] = src.push_symbol(s == 0, 16, 24);
    wait_accepted(ids[6].first + 20);
    if (m.active[1] || m.active[3])
      log.error("bench: groups 1 and 3 expected inactive in symbol 6");
    core_reset_pulse(now_ps() + 300, 36);
    src.write_schedule();

    // The rest of slot 2 is ignored, slot 3 brings the groups back
    src.stream_at(cyc + 30);
    for (int s = 7; s < SYMBOLS; s++)
      ids[s] = src.push_symbol(0, 16, 24);
    for (int s = 0; s <= 8; s++)
      ids[s] = src.push_symbol(s == 0, 16, 24);
    finish_stream();
    check_status("end of pattern");
  endtask

  // ==========================================================================
  // Test: weight-set write against a load (R3)
  // ==========================================================================

  task automatic test_loadwrite();
    symbol_ids_t ids [17];
    symbol_ids_t first;
    int offset [17];
    int early = 0;
    int late  = 0;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(0, 13);
    program_and_wait(1);

    src.stream_at(cyc + 20);
    first = src.push_symbol(1, 16, 24);

    // Point i writes the beam that the body start of its symbol loads, with
    // the last beat offered from 8 cycles before to 8 after that sample
    for (int i = 0; i < 17; i++) begin
      int index = (i + 1) % SYMBOLS;
      int g     = i % 4;
      int entry = (index + 1) % SYMBOLS;
      int d     = i - 8;
      longint body_due;
      wset_t w  = m.random_set();

      ids[i]   = src.push_symbol(index == 0, 16, 24);
      body_due = ids[i].body_due;
      if (d < 0) begin
        body_due = body_due + 1 - d;
        src.set_sample_due(ids[i].body, body_due);
      end
      src.beam_set[g][entry] = w;
      src.push_cfg(m.reserved_noise(m.weight_header(g, entry), 1), 0, ids[i].first_due + 2);
      for (int a = 0; a < 3; a++)
        src.push_cfg(m.reserved_noise(m.weight_payload(w, a), 4), 0, ids[i].first_due + 2);
      src.push_cfg(m.reserved_noise(m.weight_payload(w, 3), 4), 1, body_due + d, 100 + i);
    end

    for (int i = 0; i < 17; i++) begin
      wait_accepted(ids[i].last);
      wait_cfg(100 + i);
      offset[i] = int'(cfg_edge[100 + i] - samp_edge[ids[i].body]);
      if (offset[i] < 0)
        early++;
      else
        late++;
    end
    log.note($sformatf("last beat against body start: %p", offset));
    if (early == 0 || late == 0)
      log.error("sweep did not place last beats on both sides of the body start");

    finish_stream();
    check_status("end of loadwrite");
  endtask

  // ==========================================================================
  // Test: core reset in a handshake, slot timing errors (R9)
  // ==========================================================================

  task automatic test_slot();
    symbol_ids_t ids;
    symbol_ids_t mark;
    int a;
    int b;

    power_on(40, 10);
    src.write_random_beams(14);
    wait_source_empty();
    wait_cycles(40);

    // Core reset falling in each cycle of a waiting sample's handshake
    for (int i = 0; i < 8; i++) begin
      longint edge_at;
      longint fall;
      src.stream_at(cyc + 4);
      src.asap_left = 2;
      a = src.push_sample(4'h0);
      b = src.push_sample(4'h0);
      wait_accepted(a);
      edge_at = samp_edge[a] + 1 + i;
      fall = core_edge_ps(edge_at) - 80 - longint'(m.below(int'(period_fs / 1000) - 200));
      core_reset_pulse(fall, 32 + m.below(3));
      if (samp_edge.exists(b))
        log.error($sformatf("sample accepted at edge %0d after the core reset fell", samp_edge[b]));
      wait_source_empty();
    end

    // A packet cut by a core reset is dropped without a flag
    src.push_cfg(m.weight_header(0, 20), 0);
    src.push_cfg(m.weight_payload(m.random_set(), 0), 0);
    src.push_cfg(m.weight_payload(m.random_set(), 1), 0);
    wait_source_empty();
    core_reset_pulse(now_ps() + 300, 32);
    src.plan_all_active(0, 13);
    program_and_wait(1);
    settle(100);
    check_status("packet cut by core reset");

    // Slot start after symbol 6
    src.stream_at(cyc + 20);
    for (int s = 0; s <= 6; s++)
      ids = src.push_symbol(s == 0, 16, 8);
    ids = src.push_symbol(1, 16, 8);
    for (int s = 1; s <= 3; s++)
      ids = src.push_symbol(0, 16, 8);
    mark = ids;
    for (int s = 4; s < SYMBOLS; s++)
      ids = src.push_symbol(0, 16, 8);
    wait_accepted(mark.last);
    settle(40);
    check_status("slot start after symbol 6");
    src.control(0, 0, 1, 16'h2000);
    wait_accepted(mark.last + 60);
    check_status("slot error cleared");

    // No slot start after symbol 13: timing invalid until the next slot
    for (int s = 0; s < 2; s++)
      ids = src.push_symbol(0, 16, 8);
    for (int s = 0; s <= 4; s++)
      ids = src.push_symbol(s == 0, 16, 8);
    mark = ids;
    wait_accepted(mark.body);
    settle(40);
    check_status("no slot start after symbol 13");

    // Core reset in mid-slot: the schedule is cleared, so a whole slot
    // passes with every group inactive
    wait_accepted(mark.body + 4);
    post_reset_step = 0;
    core_reset_pulse(now_ps() + 500, 40);
    src.stream_at(cyc + 20);
    for (int s = 5; s < SYMBOLS; s++)
      ids = src.push_symbol(0, 16, 8);
    for (int s = 0; s < SYMBOLS; s++)
      ids = src.push_symbol(s == 0, 16, 8);

    // Recovery at the next slot start, with ramp_step back at 18
    wait_source_empty();
    src.write_schedule();
    wait_source_empty();
    for (int s = 0; s <= 3; s++)
      ids = src.push_symbol(s == 0, 16, 8);
    finish_stream();
    check_status("end of slot");
    if (m.exp_stat[11:8] != 4'hF)
      log.error("bench: ramps after the core reset expected cut with ramp_step 18");
  endtask

  // ==========================================================================
  // Front-end reset against a full FIFO
  // ==========================================================================

  // A sample that meets a full FIFO in the first core cycle in which the
  // write side sees a front-end reset is lost to that reset and sets no
  // stat_overflow bit (doc/interface.rst, section 10.3). The probe follows
  // each group's write side: the entries it holds are the samples written
  // less the second beats on fe<g>_data, a second beat counting from the
  // third core edge after it, when the read pointer has passed the
  // two-stage synchronizer and the room register. The first overflow it
  // predicts must reach stat_overflow one edge later. After a clear, the
  // group's front-end reset falls so that the write side first sees it at
  // the next predicted overflow, and the bit must stay clear.
  localparam int FFR_IDLE   = 0;
  localparam int FFR_FIRST  = 1;
  localparam int FFR_ARMED  = 2;
  localparam int FFR_DONE   = 3;

  int      ffr_stage      [4];
  int      ffr_written    [4];
  longint  ffr_reads      [4][$];
  longint  ffr_first_w    [4];
  longint  ffr_last_w     [4];
  longint  ffr_arm_edge   [4];
  longint  ffr_trigger_w  [4];
  longint  ffr_rise_edge  [4];

  // Second beats of group g, by the dfe_clk edge that sent them
  task automatic ffr_read_monitor(int g);
    bit prev_valid = 0;
    bit beat       = 0;
    while (ffr_on) begin
      longint t;
      @(posedge dfe_clk[g]);
      t = now_ps();
      #0.001;
      if (fe_valid[g]) begin
        beat = prev_valid ? !beat : 1'b0;
        if (beat)
          ffr_reads[g].push_back(t);
      end
      prev_valid = fe_valid[g];
    end
  endtask

  // Just after each core edge k, the write side's judgement of the sample
  // written at edge k + 3
  task automatic ffr_write_monitor();
    while (ffr_on) begin
      longint k;
      @(posedge core_clk);
      #0.001;
      k = cyc;
      for (int g = 0; g < 4; g++)
        if (stat_overflow[g] && ffr_rise_edge[g] < 0)
          ffr_rise_edge[g] = k;
      while (ffr_writes.size() > 0 && ffr_writes[0] < k + 3)
        void'(ffr_writes.pop_front());
      if (ffr_writes.size() == 0 || ffr_writes[0] != k + 3)
        continue;
      for (int g = 0; g < 4; g++) begin
        longint w     = k + 3;
        longint seen  = core_edge_ps(k);
        int     freed = 0;
        bit     near  = 0;
        fifo_write_t outcome;
        if (ffr_stage[g] == FFR_DONE)
          continue;
        // A second beat on the very edge that the synchronizer samples could
        // count either way; the probe leaves such a group alone
        foreach (ffr_reads[g][i]) begin
          if (ffr_reads[g][i] < seen)
            freed++;
          if (ffr_reads[g][i] == seen)
            near = 1;
        end
        if (near) begin
          log.note($sformatf("full-FIFO probe: group %0d has a second beat on core edge %0d, left out", g, k));
          ffr_stage[g] = FFR_DONE;
          continue;
        end
        // An armed group's reset is placed on a sample that meets a full
        // FIFO, so that the write side first sees it in that sample's cycle
        if (ffr_stage[g] == FFR_ARMED && k > ffr_arm_edge[g] && ffr_written[g] - freed >= FIFO_DEPTH) begin
          longint fall = clear_of_edges(seen + period_fs / 2000);
          outcome = m.fifo_write(g, ffr_written[g] - freed, 1);
          if (outcome != FIFO_RESET_LOSS)
            log.error("bench: the model does not lose a sample to a front-end reset");
          ffr_trigger_w[g] = w;
          ffr_last_w[g]    = w;
          ffr_stage[g]     = FFR_DONE;
          fork
            automatic int gg = g;
            automatic longint ff = fall;
            dfe_reset_pulse(gg, ff, 8);
          join_none
          continue;
        end
        outcome = m.fifo_write(g, ffr_written[g] - freed, 0);
        if (outcome == FIFO_WRITTEN) begin
          ffr_written[g]++;
          continue;
        end
        if (ffr_stage[g] == FFR_IDLE) begin
          ffr_first_w[g] = w;
          ffr_stage[g]   = FFR_FIRST;
        end
        ffr_last_w[g] = w;
      end
    end
  endtask

  // Feeds the probe's symbol four samples at a time, back to back, and
  // holds back while ffr_hold is set so that a configuration beat finds a
  // cycle with no sample waiting
  bit      ffr_hold;
  int      ffr_fed;
  int      ffr_last_id;

  task automatic ffr_feed(int total);
    symbol_ids_t ids;
    while (ffr_fed < total) begin
      if (src.samp_q.size() == 0 && !ffr_hold) begin
        int n = (total - ffr_fed < 4) ? total - ffr_fed : 4;
        src.asap_left = n;
        ids = src.push_symbol_part(0, 16, ffr_fed, ffr_fed + n);
        ffr_fed    += n;
        ffr_last_id = ids.last;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic full_fifo_resets();
    localparam int BURST = 420;
    symbol_ids_t ids;
    int          tag = 400;
    int          triggered;
    longint      limit;

    program_and_wait(1);
    src.stream_at(cyc + 20);
    while (index_after_queue() >= 0 && index_after_queue() != 13)
      ids = src.push_symbol(0, 16, 24);
    ids = src.push_symbol(1, 8, 16);
    wait_source_empty();
    settle(200);

    for (int g = 0; g < 4; g++) begin
      ffr_stage[g]     = FFR_IDLE;
      ffr_written[g]   = 0;
      ffr_reads[g].delete();
      ffr_last_w[g]    = -100;
      ffr_trigger_w[g] = -1;
      ffr_rise_edge[g] = -1;
    end
    ffr_writes.delete();
    ffr_on   = 1;
    ffr_hold = 0;
    ffr_fed  = 0;
    src.stream_at(cyc + 2);
    fork
      ffr_read_monitor(0);
      ffr_read_monitor(1);
      ffr_read_monitor(2);
      ffr_read_monitor(3);
      ffr_write_monitor();
      ffr_feed(BURST);
    join_none

    // The first predicted overflow of every group, each at its bit
    limit = cyc + 6000;
    while (!(ffr_stage[0] != FFR_IDLE && ffr_stage[1] != FFR_IDLE
             && ffr_stage[2] != FFR_IDLE && ffr_stage[3] != FFR_IDLE)) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort("full-FIFO probe: a group predicted no overflow");
    end
    wait_cycles(8);
    for (int g = 0; g < 4; g++)
      if (ffr_stage[g] != FFR_DONE && ffr_rise_edge[g] != ffr_first_w[g] + 1)
        log.error($sformatf("full-FIFO probe: group %0d overflow predicted at edge %0d, stat_overflow rose at %0d",
                            g, ffr_first_w[g], ffr_rise_edge[g]));

    // Clear the bits, and arm each group once its bit has stayed clear with
    // no overflow near the clear
    for (int pass = 0; pass < 8; pass++) begin
      bit [3:0] want = 4'h0;
      for (int g = 0; g < 4; g++)
        if (ffr_stage[g] == FFR_FIRST)
          want[g] = 1;
      if (want == 0)
        break;
      tag++;
      ffr_hold = 1;
      src.control(0, 0, 1, {12'h0, want}, 0, tag);
      wait_cfg(tag);
      ffr_hold = 0;
      wait_cycles(30);
      for (int g = 0; g < 4; g++)
        if (want[g] && !stat_overflow[g] && ffr_last_w[g] < cyc - 8) begin
          ffr_arm_edge[g] = cyc;
          ffr_stage[g]    = FFR_ARMED;
        end
    end

    // Each group's reset, then its bit 20 cycles after the lost sample
    limit = cyc + 4000;
    while (!(ffr_stage[0] == FFR_DONE && ffr_stage[1] == FFR_DONE
             && ffr_stage[2] == FFR_DONE && ffr_stage[3] == FFR_DONE)) begin
      @(posedge core_clk);
      if (cyc > limit || ffr_fed >= BURST)
        break;
    end
    wait_cycles(20);
    triggered = 0;
    for (int g = 0; g < 4; g++) begin
      if (ffr_trigger_w[g] < 0)
        log.note($sformatf("full-FIFO probe: group %0d met no full FIFO at a front-end reset", g));
      else if (stat_overflow[g])
        log.error($sformatf("group %0d: stat_overflow set by a sample lost to a front-end reset (FIFO write edge %0d)",
                            g, ffr_trigger_w[g]));
      else
        log.note($sformatf("full-FIFO probe: group %0d lost the sample of edge %0d to its reset, no overflow",
                           g, ffr_trigger_w[g]));
      if (ffr_trigger_w[g] >= 0)
        triggered++;
    end
    if (triggered < 3)
      log.error($sformatf("full-FIFO probe: only %0d groups met a full FIFO at a front-end reset", triggered));

    limit = cyc + 8000;
    while (ffr_fed < BURST) begin
      @(posedge core_clk);
      if (cyc > limit)
        bench_abort("full-FIFO probe: timeout feeding the burst");
    end
    ffr_on = 0;
    wait_accepted(ffr_last_id);
    src.continue_after(last_acc_edge + 40);
    ids = src.push_symbol_part(0, 16, BURST, BURST + 40);
    ids = src.push_symbol(0, 16, 24);
    finish_stream();
    src.control(0, 0, 1, 16'h000F);
    wait_source_empty();
    settle(100);
    check_status("full-FIFO probe cleared");
  endtask

  // ==========================================================================
  // Test: overflow (R10)
  // ==========================================================================

  task automatic test_overflow();
    symbol_ids_t ids;
    symbol_ids_t burst;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(1, 2);
    program_and_wait(1);

    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 8, 16);

    // 340 samples back to back fill every FIFO, then the source pauses
    // briefly and goes on at the nominal rate
    src.asap_left = 340;
    burst = src.push_symbol_part(0, 16, 0, 340);
    wait_accepted(burst.last);
    src.continue_after(last_acc_edge + 40);
    ids = src.push_symbol_part(0, 16, 340, 716);
    ids = src.push_symbol(0, 16, 24);
    finish_stream();
    check_status("end of overflow");
    for (int g = 0; g < 4; g++)
      if (chk[g].drops_seen == 0)
        log.error($sformatf("group %0d: no sample dropped by the burst", g));

    src.control(0, 0, 1, 16'h000F);
    wait_source_empty();
    settle(100);
    check_status("overflow cleared");

    full_fifo_resets();
  endtask

  // ==========================================================================
  // Test: restarts (R11)
  // ==========================================================================

  task automatic test_restart();
    symbol_ids_t ids;
    int starts;

    power_on(40, 10);
    src.write_random_beams(16);
    for (int s = 0; s < SYMBOLS; s++) begin
      src.sch_act[s][0] = s % 2;
      src.sch_act[s][1] = (s % 3) != 0;
      src.sch_act[s][2] = (s % 3) == 1;
      src.sch_act[s][3] = (s % 2) == 0;
      for (int g = 0; g < 4; g++)
        src.sch_beam[s][g] = 6'((5 * s + g) % 16);
    end
    program_and_wait(1);

    // Two slots with source lateness up to 16 cycles
    src.late_jitter = 16;
    src.stream_at(cyc + 20);
    for (int n = 0; n < 2 * SYMBOLS; n++)
      ids = src.push_symbol(n % SYMBOLS == 0, 16, 16);

    // A slot in which every symbol start lies in a back-to-back burst of 40
    // samples, the last 32 of one symbol and the first 8 of the next. Each
    // restart is taken on samples up to 26 cycles early, and the source then
    // returns to its own timeline, still up to 16 cycles late.
    for (int n = 0; n < SYMBOLS; n++) begin
      ids = src.push_symbol_part(n == 0, 16, 0, 16);
      src.asap_left = (n < SYMBOLS - 1) ? 40 : 32;
      ids = src.push_symbol_part(0, 16, 16, 48);
    end
    finish_stream();
    src.late_jitter = 0;
    check_status("end of restart");
    for (int g = 0; g < 4; g++)
      if (chk[g].underflows_seen != 0 || chk[g].drops_seen != 0)
        log.error($sformatf("group %0d: drops or underflows with the source inside its timing rules", g));

    starts = 0;
    for (int g = 0; g < 4; g++)
      starts += chk[g].restart_latency.size() - chk[g].restart_base;
    if (starts < 20)
      log.error($sformatf("only %0d restarts measured", starts));
  endtask

  // ==========================================================================
  // Test: largest configuration traffic at the nominal rate (R12)
  // ==========================================================================

  task automatic test_cfgload();
    symbol_ids_t ids;
    int cfg_before;
    int samp_before;
    int idle_before;

    power_on(40, 10);
    src.write_random_beams(16);
    for (int s = 0; s < SYMBOLS; s++) begin
      src.sch_act[s] = 4'hF;
      for (int g = 0; g < 4; g++)
        src.sch_beam[s][g] = 6'(m.below(16));
    end
    program_and_wait(2);

    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 16, 16);
    wait_accepted(ids.last);

    // A configuration beat offered in every cycle with no sample waiting
    cfg_before  = cfg_accepted;
    samp_before = samp_accepted;
    filler_on   = 1;
    fork
      filler(16);
    join_none
    for (int s = 1; s <= 7; s++)
      ids = src.push_symbol(0, 32, 168);
    wait_cycles(20);
    idle_before = idle_cycles;
    wait_accepted(ids.body);
    if (idle_cycles != idle_before)
      log.error($sformatf("stream idle in %0d cycles under full configuration load", idle_cycles - idle_before));
    filler_on = 0;
    log.note($sformatf("configuration beats %0d against samples %0d, worst lateness %0d cycles",
                       cfg_accepted - cfg_before, samp_accepted - samp_before, worst_lateness));

    finish_stream();
    check_status("end of cfgload");
    for (int g = 0; g < 4; g++)
      if (chk[g].drops_seen != 0 || chk[g].underflows_seen != 0)
        log.error($sformatf("group %0d: drops or underflows under configuration load", g));
  endtask

  // ==========================================================================
  // Test: status clear (R13)
  // ==========================================================================

  // Outcome of one clear against one event, in order of offset
  function automatic void check_sweep(string name, int offsets [$], bit outcome [$]);
    bit seen_clear = 0;
    string text = "";
    foreach (offsets[i]) begin
      text = {text, $sformatf(" %0d:%0b", offsets[i], outcome[i])};
      if (!outcome[i])
        seen_clear = 1;
      else if (seen_clear)
        log.error($sformatf("%s: bit set again by a later clear at offset %0d", name, offsets[i]));
    end
    if (!outcome[0])
      log.error($sformatf("%s: clear before the event left the bit clear", name));
    if (outcome[outcome.size()-1])
      log.error($sformatf("%s: clear long after the event left the bit set", name));
    log.note($sformatf("%s clear offset:outcome%s", name, text));
  endfunction

  task automatic test_status();
    symbol_ids_t ids;
    symbol_ids_t a_ids [$];
    symbol_ids_t b_ids [$];
    int  offsets [$];
    bit  outcome [$];
    bit [3:0][5:0] beam;

    power_on(40, 10);
    src.write_random_beams(16);
    src.plan_all_active(1, 3);
    src.sch_act[2] = 4'b1110;
    program_and_wait(18);

    // Clear against a bad packet, from 10 cycles before to 24 after
    for (int d = -10; d <= 24; d++) begin
      longint x;
      if (d == 0)
        continue;
      src.control(0, 0, 1, 16'h1000);
      wait_source_empty();
      settle(60);
      if (stat_bad_packet)
        log.error("bad packet bit not cleared");
      x = cyc + 10;
      if (d > 0) begin
        src.push_cfg(128'h0, 1, x, 200);
        src.control(0, 0, 1, 16'h1000, x + d, 201);
      end
      else begin
        src.control(0, 0, 1, 16'h1000, x, 201);
        src.push_cfg(128'h0, 1, x - d, 200);
      end
      wait_source_empty();
      if (cfg_edge[201] - cfg_edge[200] != d)
        log.error($sformatf("bad packet sweep: offset %0d placed as %0d", d, cfg_edge[201] - cfg_edge[200]));
      cfg_edge.delete(200);
      cfg_edge.delete(201);
      settle(60);
      offsets.push_back(d);
      outcome.push_back(stat_bad_packet);
      m.exp_stat[STAT_BAD] = stat_bad_packet;
    end
    check_sweep("bad packet", offsets, outcome);
    offsets.delete();
    outcome.delete();

    // Malformed packets of every kind, each flagged; the packets dropped
    // after a missing TLAST would activate group 3 in symbol 2 and change
    // ramp_step if they were taken
    beam = '0;
    for (int k = 0; k < 13; k++) begin
      case (k)
        0: src.push_cfg(128'h7, 1);
        12: src.push_cfg(m.weight_header(0, 5), 1);
        1: begin
          src.push_cfg(128'hF, 0);
          src.push_cfg(128'h0, 0);
          src.push_cfg(128'h0, 1);
        end
        2: begin
          src.push_cfg(m.weight_header(1, 3), 0);
          src.push_cfg(m.weight_payload(m.random_set(), 0), 1);
        end
        3: begin
          src.push_cfg(m.weight_header(2, 4), 0);
          for (int p = 0; p < 3; p++)
            src.push_cfg(m.weight_payload(m.random_set(), p), p == 2);
        end
        4: begin
          src.push_cfg(m.weight_header(3, 2), 0);
          for (int p = 0; p < 4; p++)
            src.push_cfg(m.weight_payload(m.random_set(), p), 0);
          src.schedule(2, 4'hF, beam);
        end
        5: begin
          src.push_cfg(m.schedule_header(2, 4'hF, beam), 0);
          src.control(1, 5, 0, 16'h0);
        end
        6: src.schedule(14, 4'hF, beam);
        7: src.schedule(15, 4'hF, beam);
        8: src.control(1, 0, 0, 16'h0);
        9: src.control(1, 23, 0, 16'h0);
        10: src.control(1, 31, 1, 16'h3FFF);
        11: begin
          src.push_cfg(m.control_header(1, 4, 0, 16'h0), 0);
          src.push_cfg(m.control_header(1, 6, 0, 16'h0), 1);
        end
      endcase
      wait_source_empty();
      settle(60);
      if (!stat_bad_packet)
        log.error($sformatf("malformed packet %0d not flagged", k));
      if (m.exp_stat[STAT_BAD] != 1)
        log.error($sformatf("model: malformed packet %0d not flagged", k));
      src.control(0, 0, 1, 16'h1000);
      wait_source_empty();
      settle(60);
      check_status($sformatf("malformed packet %0d cleared", k));
    end

    // Clear against a slot error, from 12 cycles before to 24 after
    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 4, 12);
    for (int d = -12; d <= 24; d++) begin
      symbol_ids_t a;
      symbol_ids_t b;
      if (d >= 0 && d < 8)
        continue;
      a = src.push_symbol(1, 4, 12);
      src.control(0, 0, 1, 16'h2000, a.first_due + 30);
      b = src.push_symbol(1, 4, 12);
      if (d < 0) begin
        src.set_sample_due(b.first, b.first_due + 13);
        src.control(0, 0, 1, 16'h2000, b.first_due + 13 + d, 300 + d);
      end
      else begin
        src.set_sample_due(b.first + 1, b.first_due + d + 1);
        src.control(0, 0, 1, 16'h2000, b.first_due + d, 300 + d);
      end
      a_ids.push_back(a);
      b_ids.push_back(b);
      offsets.push_back(d);
    end
    foreach (offsets[i]) begin
      wait_accepted(a_ids[i].last);
      if (stat_slot_error)
        log.error("slot error bit not cleared");
      wait_accepted(b_ids[i].last);
      if (cfg_edge[300 + offsets[i]] - samp_edge[b_ids[i].first] != offsets[i])
        log.error($sformatf("slot error sweep: offset %0d placed as %0d", offsets[i],
                              cfg_edge[300 + offsets[i]] - samp_edge[b_ids[i].first]));
      outcome.push_back(stat_slot_error);
    end
    check_sweep("slot error", offsets, outcome);
    m.exp_stat[STAT_SLOT] = stat_slot_error;
    wait_source_empty();
    src.control(0, 0, 1, 16'h2000);
    wait_source_empty();
    settle(60);
    check_status("slot error cleared");

    // One more slot start, then cut ramps and underflows in symbol 1,
    // cleared for group 0 while it is inactive in symbol 2, together with a
    // new ramp_step
    ids = src.push_symbol(1, 16, 16);
    ids = src.push_symbol_part(0, 16, 0, 40);
    wait_accepted(ids.last);
    wait_cycles(120);
    src.stream_at(cyc);
    ids = src.push_symbol_part(0, 16, 40, 56);
    ids = src.push_symbol(0, 16, 40);
    src.control(1, 1, 1, 16'h0110, ids.first_due + 200);
    wait_accepted(ids.last);
    check_status("cleared for group 0 while inactive");
    ids = src.push_symbol(0, 16, 40);
    finish_stream();
    check_status("end of status traffic");

    // Reserved mask bits clear nothing, then each bit alone
    src.control(0, 0, 1, 16'hC000);
    wait_source_empty();
    settle(60);
    check_status("reserved mask bits");
    for (int b = 0; b < STAT_BITS; b++) begin
      src.control(0, 0, 1, 16'(1) << b);
      wait_source_empty();
      settle(40);
      check_status($sformatf("bit %0d cleared", b));
    end

    silent_underflows();
  endtask

  // Underflows in active symbols, each followed by a long silence on the
  // stream. Nothing but the pending event then keeps the partition's clock
  // running, and each bit must still reach the top within its bound.
  task automatic silent_underflows();
    symbol_ids_t ids;

    src.plan_all_active(1, 13);
    program_and_wait(1);

    // Slot start at symbol 0, after idle symbols if the slot is under way
    src.stream_at(cyc + 20);
    while (index_after_queue() >= 0 && index_after_queue() != 13)
      ids = src.push_symbol(0, 16, 24);
    ids = src.push_symbol(1, 16, 24);

    for (int n = 0; n < 3; n++) begin
      int stall = 24 + 5 * n;
      ids = src.push_symbol_part(0, 16, 0, stall);
      wait_accepted(ids.last);
      wait_cycles(2000);
      if (m.exp_stat[STAT_UNDERFLOW +: 4] != 4'hF)
        log.error($sformatf("bench: stall %0d did not underflow every group", n));
      check_status($sformatf("underflow %0d after 2000 silent cycles", n));
      src.control(0, 0, 1, 16'h00F0);
      wait_source_empty();
      src.stream_at(cyc + 2);
      ids = src.push_symbol_part(0, 16, stall, 40);
    end
    finish_stream();
    check_status("end of silent underflows");
  endtask

  // ==========================================================================
  // Test: configuration beats held between samples (R14)
  // ==========================================================================

  task automatic test_cfgheld();
    symbol_ids_t ids;
    symbol_ids_t first;
    bit [3:0][5:0] beam;
    int held_before;

    power_on(40, 10);
    src.write_random_beams(16);
    src.plan_all_active(1, 8);
    program_and_wait(1);

    src.stream_at(cyc + 20);
    ids   = src.push_symbol(1, 16, 24);
    first = src.push_symbol(0, 16, 24);
    for (int s = 2; s <= 8; s++)
      ids = src.push_symbol(0, 16, 24);
    held_before = cfg_held;

    // New sets for later symbols and new beams for entries 6 to 8
    for (int g = 0; g < 4; g++)
      src.write_beam(g, 5 + g, m.derived_set(src.beam_set[g][5 + g]), first.first_due);
    for (int s = 6; s <= 8; s++) begin
      for (int g = 0; g < 4; g++)
        src.sch_beam[s][g] = 6'(9 + (s + g) % 4);
      src.schedule(s, src.sch_act[s], src.sch_beam[s]);
    end

    // Malformed packets between samples; the dropped ones would change
    // beams or ramp_step if they were taken
    src.push_cfg(m.weight_header(0, 7), 0);
    src.push_cfg(m.weight_payload(m.random_set(), 0), 0);
    src.push_cfg(m.weight_payload(m.random_set(), 1), 1);
    src.push_cfg(m.weight_header(1, 8), 0);
    for (int p = 0; p < 4; p++)
      src.push_cfg(m.weight_payload(m.random_set(), p), 0);
    beam = '0;
    src.schedule(7, 4'hF, beam);
    src.control(1, 2, 0, 16'h0);
    src.push_cfg(128'h9, 0);
    src.push_cfg(128'h0, 0);
    src.push_cfg(128'h0, 1);
    src.control(1, 0, 0, 16'h0);
    src.control(1, 25, 0, 16'h0);
    src.push_cfg(m.control_header(1, 3, 0, 16'h0), 0);
    src.push_cfg(m.control_header(1, 3, 0, 16'h0), 1);
    src.write_beam(2, 12, m.random_set());

    wait_source_empty();
    log.note($sformatf("configuration beats held with TVALID high: %0d", cfg_held - held_before));
    if (cfg_held - held_before < 20)
      log.error("too few configuration beats held across the sample window");
    finish_stream();
    check_status("end of cfgheld");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic recover_after_core_reset();
    src.write_schedule();
  endtask

  task automatic test_resets();
    longint fall;
    longint rise;

    // All resets together at their minimum lengths from the power-up state
    power_on(32, 8);
    src.write_random_beams(14);
    src.plan_all_active(0, 13);
    post_reset_step = 1;
    program_and_wait(1);

    src.stream_at(cyc + 20);
    feeder_symbol = 0;
    feeder_on     = 1;
    fork
      feeder();
    join_none
    wait_accepted(120);

    // Front-end resets of one group while the others run, the fall swept
    // across a dfe_clk period from a FIFO write
    for (int i = 0; i < 24; i++) begin
      int g = i % 4;
      wait_samples(30);
      fall = clear_of_edges(core_edge_ps(last_acc_edge + 18) + (longint'(i) * dfe_period_fs) / 24000 + 1);
      if (i % 2 == 0)
        dfe_reset_pulse(g, fall, 8);
      else begin
        wait_until_ps(fall);
        dfe_reset_fall(g);
        rise = fall + (8 * dfe_period_fs) / 1000 + 100;
        for (int n = 0; n < src.samp_q.size(); n++)
          if (core_edge_ps(src.samp_q[n].due) > rise + 300) begin
            rise = core_edge_ps(src.samp_q[n].due) - 200;
            break;
          end
        wait_until_ps(clear_of_edges(rise));
        dfe_reset_rise(g);
      end
    end
    wait_samples(40);

    // Core resets at their minimum length, the fall swept across a dfe_clk
    // period
    for (int j = 0; j < 16; j++) begin
      int g = j % 4;
      longint n;
      wait_samples(110);
      n = (now_ps() - dfe_t0_ps[g]) * 1000 / dfe_period_fs + 2;
      fall = dfe_edge_ps(g, n) + (longint'(j) * dfe_period_fs) / 16000 + 1;
      core_reset_pulse(fall, 32);
      recover_after_core_reset();
    end
    wait_samples(110);

    // Every reset together at its minimum length in mid-traffic
    fall = clear_of_edges(now_ps() + 400);
    wait_until_ps(fall);
    core_reset_fall_now();
    for (int g = 0; g < 4; g++)
      dfe_reset_fall(g);
    access_tag++;
    src.control(1, post_reset_step, 0, 16'h0, 0, access_tag);
    wait_until_ps(clear_of_edges(fall + (32 * period_fs) / 1000 + 20));
    core_reset_rise();
    wait_until_ps(clear_of_edges(fall + (8 * dfe_period_fs) / 1000 + 20));
    for (int g = 0; g < 4; g++)
      dfe_reset_rise(g);
    recover_after_core_reset();
    wait_samples(110);

    // A long front-end reset of group 2 alone
    dfe_reset_pulse(2, now_ps() + 1000, 40);
    wait_samples(60);

    feeder_on = 0;
    wait_cycles(2);
    finish_stream();
    check_status("end of resets");
    for (int g = 0; g < 4; g++)
      if (chk[g].dres_restarts < 6)
        log.error($sformatf("group %0d: only %0d restarts after a front-end reset", g, chk[g].dres_restarts));

    // Scan mode from a fresh reset
    scan_check();
  endtask

  // ==========================================================================
  // Scan mode with shift disabled
  // ==========================================================================

  // With scan_mode high and scan_en low the block runs on scan_clk alone,
  // core_clk and every dfe_clk stopped. The read side then drains faster
  // than samples arrive, so each group sends short runs with underflows
  // between them, and only the order and values of its beats are checked.
  localparam real SCAN_QUARTER_NS = 2.5;

  typedef struct {
    bit [127:0] y;
    int         period;
    longint     written;
  } scan_exp_t;

  scan_exp_t  scan_want    [4][$];
  scan_exp_t  scan_cur     [4];
  bit         scan_run     [4];
  int         scan_beat    [4];
  bit [63:0]  scan_last    [4];
  bit         scan_seen    [4];
  int         scan_samples [4];
  int         scan_discards [4];
  longint     scan_cycle;

  // Output of group g just before a rising edge of scan_clk
  function automatic void scan_output(int g);
    bit [63:0] d         = fe_data[g];
    bit        run_start = !scan_run[g];

    if (!fe_valid[g]) begin
      if (scan_run[g] && scan_beat[g] == 1)
        log.error($sformatf("scan: group %0d stopped after beat 0", g));
      if (scan_seen[g] && d != scan_last[g])
        log.error($sformatf("scan: fe%0d_data changed while fe%0d_valid was low", g, g));
      scan_run[g]  = 0;
      scan_last[g] = d;
      return;
    end

    for (int f = 0; f < 4; f++)
      if (d[16*f +: 16] == 16'h8000)
        log.error($sformatf("scan: group %0d: -32768 in fe%0d_data, beat %016h", g, g, d));

    if (run_start) begin
      scan_run[g]  = 1;
      scan_beat[g] = 0;
    end

    if (scan_beat[g] == 0) begin
      // Entries below the threshold when a stop came are discarded
      if (run_start && scan_want[g].size() > 0 && d != scan_want[g][0].y[63:0]
          && m.period_ended(g, scan_want[g][0].period)) begin
        int n = 0;
        while (n < scan_want[g].size() && scan_want[g][n].period == scan_want[g][0].period)
          n++;
        if (n < START_ENTRIES) begin
          for (int i = 0; i < n; i++)
            void'(scan_want[g].pop_front());
          scan_discards[g] += n;
        end
      end
      if (scan_want[g].size() == 0) begin
        log.error($sformatf("scan: group %0d beat %016h with no sample expected", g, d));
        scan_cur[g].y = '0;
      end
      else begin
        scan_cur[g] = scan_want[g].pop_front();
        if (scan_cycle <= scan_cur[g].written)
          log.error($sformatf("scan: group %0d sample leaves before its FIFO write", g));
        if (d != scan_cur[g].y[63:0])
          log.error($sformatf("scan: group %0d beat 0: got %016h expected %016h",
                              g, d, scan_cur[g].y[63:0]));
      end
      scan_beat[g] = 1;
    end
    else begin
      if (d != scan_cur[g].y[127:64])
        log.error($sformatf("scan: group %0d beat 1: got %016h expected %016h",
                            g, d, scan_cur[g].y[127:64]));
      scan_samples[g]++;
      scan_beat[g] = 0;
    end
    scan_seen[g] = 1;
    scan_last[g] = d;
  endfunction

  function automatic void scan_accept();
    if (bus.is_cfg) begin
      config_result_t c = m.config_beat(bus.data, bus.last);
      cfg_accepted++;
    end
    else begin
      sample_result_t r = m.sample_beat(bus.data, bus.user);
      samp_accepted++;
      for (int g = 0; g < 4; g++)
        if (r.active[g]) begin
          scan_exp_t e;
          e.y       = r.y[g];
          e.period  = int'(r.period[g]);
          e.written = scan_cycle + 18;
          scan_want[g].push_back(e);
        end
    end
    bus_busy = 0;
  endfunction

  // Beats are offered from the source queues as fast as the block takes them
  task automatic scan_cycles(int n);
    repeat (n) begin
      #(SCAN_QUARTER_NS);
      for (int g = 0; g < 4; g++)
        scan_output(g);
      if (core_rst_n && s_axis_tvalid && s_axis_tready && bus_busy)
        scan_accept();
      scan_clk = 1;
      scan_cycle++;
      #(2 * SCAN_QUARTER_NS);
      scan_clk = 0;
      if (!bus_busy && core_rst_n) begin
        if (src.cfg_q.size() > 0) begin
          bus      = src.cfg_q.pop_front();
          bus_busy = 1;
        end
        else if (src.samp_q.size() > 0) begin
          bus      = src.samp_q.pop_front();
          bus_busy = 1;
        end
      end
      drive_bus();
      #(SCAN_QUARTER_NS);
    end
  endtask

  task automatic scan_drain();
    longint limit = scan_cycle + 20000;
    while (src.cfg_q.size() > 0 || src.samp_q.size() > 0 || bus_busy) begin
      scan_cycles(1);
      if (scan_cycle > limit)
        bench_abort("scan: timeout waiting for the stream to drain");
    end
  endtask

  task automatic scan_check();
    bit [3:0][5:0] beam;
    symbol_ids_t   ids;
    int            first_count = samp_accepted;

    // Functional clocks stop low, so the clock muxes switch without an edge
    scan_on = 1;
    settle(10);
    bus_busy  = 0;
    drive_bus();
    scan_clk  = 0;
    scan_en   = 0;
    scan_mode = 1;

    // Every reset for 40 scan_clk cycles
    core_rst_n = 0;
    for (int g = 0; g < 4; g++)
      dfe_rst_n[g] = 0;
    m.core_reset();
    scan_cycles(40);
    if (s_axis_tready)
      log.error("scan: s_axis_tready high during core reset");
    core_rst_n = 1;
    for (int g = 0; g < 4; g++)
      dfe_rst_n[g] = 1;

    // One fresh beam per group, active in symbol 1 with ramp_step 1
    src.control(1, 1, 0, 16'h0);
    for (int g = 0; g < 4; g++) begin
      src.write_beam(g, 1, m.random_set());
      beam[g] = 6'd1;
    end
    src.schedule(1, 4'hF, beam);
    scan_drain();

    ids = src.push_symbol(1, 4, 8);
    ids = src.push_symbol(0, 20, 28);
    ids = src.push_symbol(0, 4, 8);
    ids = src.push_symbol(0, 4, 4);
    scan_drain();
    scan_cycles(200);

    for (int g = 0; g < 4; g++) begin
      int left = scan_want[g].size();
      if (left >= START_ENTRIES || (left > 0 && !m.period_ended(g, scan_want[g][0].period)))
        log.error($sformatf("scan: group %0d: %0d expected samples never left", g, left));
      if (scan_samples[g] + scan_discards[g] + left != 48)
        log.error($sformatf("scan: group %0d: %0d samples expected, model gave %0d",
                            g, 48, scan_samples[g] + scan_discards[g] + left));
      if (scan_samples[g] < 45)
        log.error($sformatf("scan: group %0d carried only %0d samples", g, scan_samples[g]));
      log.note($sformatf("scan: group %0d: %0d samples checked, %0d discarded at the stop, %0d left",
                         g, scan_samples[g], scan_discards[g], left));
    end
    if (samp_accepted - first_count != 80)
      log.error($sformatf("scan: %0d of 80 samples accepted", samp_accepted - first_count));
  endtask

  // ==========================================================================
  // Test: second-review cases
  // ==========================================================================

  task automatic test_review2();
    symbol_ids_t ids [SYMBOLS];
    symbol_ids_t part;

    power_on(40, 10);
    src.write_random_beams(16);
    for (int s = 0; s < SYMBOLS; s++)
      for (int g = 0; g < 4; g++)
        src.sch_beam[s][g] = 6'((7 * s + 2 * g) % 16);
    src.sch_act[0]  = 4'b1111;
    src.sch_act[1]  = 4'b1111;
    src.sch_act[2]  = 4'b1110;
    src.sch_act[3]  = 4'b1011;
    src.sch_act[4]  = 4'b1111;
    src.sch_act[5]  = 4'b1010;
    src.sch_act[6]  = 4'b1111;
    src.sch_act[7]  = 4'b1011;
    src.sch_act[8]  = 4'b1110;
    src.sch_act[9]  = 4'b1111;
    src.sch_act[10] = 4'b1111;
    src.sch_act[11] = 4'b1001;
    src.sch_act[12] = 4'b1111;
    src.sch_act[13] = 4'b1111;
    program_and_wait(1);

    // Scheduled stops are not underflows
    src.stream_at(cyc + 20);
    for (int s = 0; s < SYMBOLS; s++)
      ids[s] = src.push_symbol(s == 0, 16, 24);

    // Front-end reset of group 1 in mid-traffic
    wait_accepted(ids[4].first + 12);
    dfe_reset_pulse(1, now_ps() + 500, 9);
    wait_accepted(ids[13].body);
    settle(40);
    check_status("scheduled stops");
    if (stat_underflow != 0)
      log.error("stat_underflow set by scheduled stops");

    // Lost slot start, then recovery at the next slot
    for (int s = 0; s < 2; s++)
      ids[s] = src.push_symbol(0, 16, 24);
    ids[0] = src.push_symbol(1, 16, 24);

    // Group 0 active in symbol 1 and inactive in 2: the source stalls three
    // samples before the end of symbol 1 so that the entries left at the stop
    // stay below the threshold
    part = src.push_symbol_part(0, 16, 0, 37);
    wait_accepted(part.last);
    wait_cycles(120);
    src.stream_at(cyc);
    ids[1] = src.push_symbol_part(0, 16, 37, 40);
    for (int s = 2; s <= 4; s++)
      ids[s] = src.push_symbol(0, 16, 24);
    wait_accepted(ids[2].first);
    if (m.active[0] || !m.timing_valid)
      log.error("bench: group 0 expected inactive in symbol 2 of a valid slot");

    // Group 3 reset near the end of its symbol 2 before the inactive symbol 3
    wait_accepted(ids[2].last - 5);
    dfe_reset_pulse(3, now_ps() + 200, 9);
    finish_stream();
    check_status("end of review2");
    if (chk[0].tail_discards == 0)
      log.error("group 0: no entries were left below the threshold at a stop");
    if (chk[1].dres_restarts == 0)
      log.error("group 1: no restart after its front-end reset");

    // S6: stops of a few dfe cycles
    short_stops('{6, 3, 12});
    check_status("end of short stops");
  endtask

  // Odd symbols active, each followed by an inactive symbol of four samples
  // at burst pace, so that the stop lasts only a few dfe cycles. A source
  // stall before the last samples of the active symbol leaves them below the
  // threshold (tail up to 7) or in a short run (tail 8 or more) when the stop
  // comes.
  task automatic short_stops(int tails [$]);
    symbol_ids_t ids;
    symbol_ids_t part;

    for (int s = 0; s < SYMBOLS; s++) begin
      src.sch_act[s] = (s % 2 == 1) ? 4'hF : 4'h0;
      for (int g = 0; g < 4; g++)
        src.sch_beam[s][g] = 6'(s);
    end
    program_and_wait(1);

    // Slot start at symbol 0, after idle symbols if the slot is under way
    src.stream_at(cyc + 20);
    while (index_after_queue() >= 0 && index_after_queue() != 13)
      ids = src.push_symbol(0, 16, 24);
    ids = src.push_symbol(1, 16, 24);

    foreach (tails[i]) begin
      part = src.push_symbol_part(0, 16, 0, 40 - tails[i]);
      wait_accepted(part.last);
      wait_cycles(120);
      src.stream_at(cyc);
      src.asap_left = tails[i] + 4 + 8;
      ids = src.push_symbol_part(0, 16, 40 - tails[i], 40);
      ids = src.push_symbol(0, 0, 4);
      ids = src.push_symbol_part(0, 4, 0, 8);
      wait_accepted(ids.last);
      src.continue_after(last_acc_edge);
      ids = src.push_symbol_part(0, 4, 8, 40);
      ids = src.push_symbol(0, 16, 24);
    end
    finish_stream();
  endtask

  // Second review S6 alone, with +tail=N for every stop
  task automatic test_short_stop();
    int tail;

    power_on(40, 10);
    src.write_random_beams(16);
    if ($value$plusargs("tail=%d", tail))
      short_stops('{tail, tail, tail});
    else
      short_stops('{6, 3, 12});
    check_status("end of short stops");
  endtask

  // ==========================================================================
  // Test: saturation (interface specification, section 8.1)
  // ==========================================================================

  // Every antenna of every group is driven, on I and on Q, to accumulators
  // that round to r = -32769, -32768, -32767, -32766, 32766, 32767, 32768
  // and 32769, the limits of the clamp and the values on either side of
  // them. sat16 clamps r to -32767 and 32767 (release 1.1; release 1.0.1
  // clamps to -32768 and gives -32768 for the first two).
  //
  // Weights (WI, WQ), Q1.11 as integers. Groups 0 and 1 (pair A) use a
  // coarse weight U on layer 0 and a fine weight F on layer 1, groups 2 and
  // 3 (pair B) U on layer 3 and F on layer 2; every other weight is 0.
  // Antenna a of group g takes U and F times j^q, with q = (a + g) mod 4
  // and j (WI, WQ) = (-WQ, WI):
  //
  //   pair | U             | F        | coarse layer | fine layer
  //   A    | ( 2047, 2047) | (64,  0) | 0            | 1
  //   B    | (-2046, 2047) | ( 0, -37)| 3            | 2
  //
  //   q | U of pair A    F of A    | U of pair B     F of B
  //   0 | ( 2047,  2047) ( 64,  0) | (-2046,  2047) (  0, -37)
  //   1 | (-2047,  2047) (  0, 64) | (-2047, -2046) ( 37,   0)
  //   2 | (-2047, -2047) (-64,  0) | ( 2046, -2047) (  0,  37)
  //   3 | ( 2047, -2047) (  0,-64) | ( 2047,  2046) (-37,   0)
  //
  // The weights go in as beam 1 of every group, scheduled in symbol 1, and
  // ramp from the reset set across a prefix of 16 samples with ramp_step 1
  // (section 7.2), so the body's samples meet the settled set.
  //
  // Accumulators. By section 8.1 the accumulator of a pair is the complex
  // sum A = U * x[coarse] + F * x[fine], and that of antenna a is j^q A:
  //
  //   q | accI | accQ
  //   0 |  AI  |  AQ
  //   1 | -AQ  |  AI
  //   2 | -AI  | -AQ
  //   3 |  AQ  | -AI
  //
  // Body sample k (0 to 7) drives r of AI to R[k] and r of AQ to
  // R[(k + 3) mod 8], R being the eight values above in order, so that over
  // the eight samples each lane of each antenna meets every value. Pair A
  // puts AI one above the tie at the bottom of its range (2048 r - 1023) and
  // AQ at the top of its range (2048 r + 1023), pair B the other way round.
  // No accumulator is a tie, so -A rounds to -r, at the other end of its
  // range. Samples (xI, xQ), Q1.15 as integers, and the outputs for
  // AI, AQ, -AI and -AQ:
  //
  //   k | r of AI, AQ    | pair | coarse x        | fine x         | AI, AQ               | release 1.1                 | release 1.0.1
  //   0 | -32769, -32766 | A    | (-32768,      1) | ( -528,  -464) | -67111935, -67103745 | -32767 -32766  32767  32766 | -32768 -32766  32767  32766
  //   0 | -32769, -32766 | B    | (   -29,  32737) | ( 1798, -4232) | -67109889, -67105791 | -32767 -32766  32767  32766 | -32768 -32766  32767  32766
  //   1 | -32768,  32766 | A    | (   -32,  32737) | ( -496,  2479) | -67109887,  67105791 | -32767  32766  32767 -32766 | -32768  32766  32767 -32766
  //   1 | -32768,  32766 | B    | ( 32742,    -36) | ( -195, -5173) | -67107841,  67103745 | -32767  32766  32767 -32766 | -32768  32766  32767 -32766
  //   2 | -32767,  32767 | A    | (   -32,  32737) | ( -464,  2511) | -67107839,  67107839 | -32767  32767  32767 -32767 | -32767  32767  32767 -32767
  //   2 | -32767,  32767 | B    | ( 32738,    -18) | (-1467, -4343) | -67105793,  67105793 | -32767  32767  32767 -32767 | -32767  32767  32767 -32767
  //   3 | -32766,  32768 | A    | (   -32,  32737) | ( -432,  2543) | -67105791,  67109887 | -32766  32767  32766 -32767 | -32766  32767  32766 -32768
  //   3 | -32766,  32768 | B    | ( 32734,    -37) | ( -693, -5560) | -67103745,  67107841 | -32766  32767  32766 -32767 | -32766  32767  32766 -32768
  //   4 |  32766,  32769 | A    | ( 32736,    -31) | (  464,  2575) |  67103745,  67111935 |  32766  32767 -32766 -32767 |  32766  32767 -32766 -32768
  //   4 |  32766,  32769 | B    | (   -24, -32757) | (-3735,    84) |  67105791,  67109889 |  32766  32767 -32766 -32767 |  32766  32767 -32766 -32768
  //   5 |  32767, -32769 | A    | (     0, -32767) | (  496,  -560) |  67105793, -67109889 |  32767 -32767 -32767  32767 |  32767 -32768 -32767  32767
  //   5 |  32767, -32769 | B    | (-32752,    -41) | ( 4121,   360) |  67107839, -67111935 |  32767 -32767 -32767  32767 |  32767 -32768 -32767  32767
  //   6 |  32768, -32768 | A    | (     0, -32767) | (  528,  -528) |  67107841, -67107841 |  32767 -32767 -32767  32767 |  32767 -32768 -32768  32767
  //   6 |  32768, -32768 | B    | (-32756,    -23) | ( 2849,  1190) |  67109887, -67109887 |  32767 -32767 -32767  32767 |  32767 -32768 -32768  32767
  //   7 |  32769, -32767 | A    | (     0, -32767) | (  560,  -496) |  67109889, -67105793 |  32767 -32767 -32767  32767 |  32767 -32767 -32768  32767
  //   7 |  32769, -32767 | B    | (-32760,    -42) | ( 3623,   -27) |  67111935, -67107839 |  32767 -32767 -32767  32767 |  32767 -32767 -32768  32767
  //
  // For example antenna 2 of group 1 (q = 3) in sample 1 has accI = AQ of
  // pair A = 67105791 (r = 32766, output 32766) and accQ = -AI = 67109887
  // (r = 32768, output 32767); antenna 0 of group 2 (q = 2) in sample 6 has
  // accI = -AI of pair B = -67109887 (r = -32768, output -32767).
  localparam int SAT_N = 8;
  localparam int SAT_R [SAT_N] = '{-32769, -32768, -32767, -32766, 32766, 32767, 32768, 32769};

  // Weights of each pair as (WI, WQ), and their layers
  localparam int SAT_U      [2][2] = '{'{2047, 2047}, '{-2046, 2047}};
  localparam int SAT_F      [2][2] = '{'{64, 0}, '{0, -37}};
  localparam int SAT_COARSE [2]    = '{0, 3};
  localparam int SAT_FINE   [2]    = '{1, 2};

  // Body sample k, layer l, (xI, xQ)
  localparam int SAT_X [SAT_N][4][2] = '{
    '{'{-32768,      1}, '{-528, -464}, '{ 1798, -4232}, '{   -29,  32737}},
    '{'{   -32,  32737}, '{-496, 2479}, '{ -195, -5173}, '{ 32742,    -36}},
    '{'{   -32,  32737}, '{-464, 2511}, '{-1467, -4343}, '{ 32738,    -18}},
    '{'{   -32,  32737}, '{-432, 2543}, '{ -693, -5560}, '{ 32734,    -37}},
    '{'{ 32736,    -31}, '{ 464, 2575}, '{-3735,    84}, '{   -24, -32757}},
    '{'{     0, -32767}, '{ 496, -560}, '{ 4121,   360}, '{-32752,    -41}},
    '{'{     0, -32767}, '{ 528, -528}, '{ 2849,  1190}, '{-32756,    -23}},
    '{'{     0, -32767}, '{ 560, -496}, '{ 3623,   -27}, '{-32760,    -42}}};

  // Pair, body sample k, (AI, AQ)
  localparam int SAT_ACC [2][SAT_N][2] = '{
    '{'{-67111935, -67103745}, '{-67109887,  67105791}, '{-67107839,  67107839}, '{-67105791,  67109887},
      '{ 67103745,  67111935}, '{ 67105793, -67109889}, '{ 67107841, -67107841}, '{ 67109889, -67105793}},
    '{'{-67109889, -67105791}, '{-67107841,  67103745}, '{-67105793,  67105793}, '{-67103745,  67107841},
      '{ 67105791,  67109889}, '{ 67107839, -67111935}, '{ 67109887, -67109887}, '{ 67111935, -67107839}}};

  // Pair, body sample k: release 1.1 outputs for AI, AQ, -AI, -AQ
  localparam int SAT_Y [2][SAT_N][4] = '{
    '{'{-32767, -32766,  32767,  32766}, '{-32767,  32766,  32767, -32766},
      '{-32767,  32767,  32767, -32767}, '{-32766,  32767,  32766, -32767},
      '{ 32766,  32767, -32766, -32767}, '{ 32767, -32767, -32767,  32767},
      '{ 32767, -32767, -32767,  32767}, '{ 32767, -32767, -32767,  32767}},
    '{'{-32767, -32766,  32767,  32766}, '{-32767,  32766,  32767, -32766},
      '{-32767,  32767,  32767, -32767}, '{-32766,  32767,  32766, -32767},
      '{ 32766,  32767, -32766, -32767}, '{ 32767, -32767, -32767,  32767},
      '{ 32767, -32767, -32767,  32767}, '{ 32767, -32767, -32767,  32767}}};

  // Which of AI, AQ, -AI, -AQ (0 to 3) lane I (0) or Q (1) of rotation q
  // carries
  localparam int SAT_LANE [4][2] = '{'{0, 1}, '{3, 0}, '{2, 3}, '{1, 2}};

  // (wi, wq) times j^q
  function automatic bit [23:0] sat_weight(int wi, int wq, int q);
    for (int n = 0; n < q; n++) begin
      int t = wi;
      wi = -wq;
      wq = t;
    end
    return {wi[11:0], wq[11:0]};
  endfunction

  function automatic wset_t sat_set(int g);
    wset_t w = '0;
    int    p = g / 2;
    for (int a = 0; a < 4; a++) begin
      int q = (a + g) % 4;
      w[4*a + SAT_COARSE[p]] = sat_weight(SAT_U[p][0], SAT_U[p][1], q);
      w[4*a + SAT_FINE[p]]   = sat_weight(SAT_F[p][0], SAT_F[p][1], q);
    end
    return w;
  endfunction

  function automatic bit [127:0] sat_sample(int k);
    bit [127:0] x;
    for (int l = 0; l < 4; l++) begin
      x[32*l+16 +: 16] = 16'(SAT_X[k][l][0]);
      x[32*l +: 16]    = 16'(SAT_X[k][l][1]);
    end
    return x;
  endfunction

  task automatic test_saturation();
    symbol_ids_t ids;
    int          first;
    int          checked = 0;
    int          missing = 0;
    int          wrong   = 0;
    int          unseen  = 0;
    string       first_wrong;
    bit [SAT_N-1:0] hit [4][4][2];

    power_on(40, 10);
    for (int g = 0; g < 4; g++)
      src.write_beam(g, 1, sat_set(g));
    src.plan_all_active(1, 1);
    program_and_wait(1);

    // Symbol 0 inactive; symbol 1 ramps over samples 0 to 15 and holds the
    // settled set from sample 15, the table's samples from the body start
    // at sample 16, then eight random samples
    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 16, 8);
    ids = src.push_symbol(0, 16, 16);
    first = ids.body;
    for (int k = 0; k < SAT_N; k++) begin
      src.set_sample_data(first + k, sat_sample(k));
      for (int g = 0; g < 4; g++)
        chk[g].watch[first + k] = 1;
    end
    finish_stream();
    check_status("end of saturation");

    for (int g = 0; g < 4; g++)
      for (int a = 0; a < 4; a++)
        for (int lane = 0; lane < 2; lane++)
          hit[g][a][lane] = '0;

    for (int k = 0; k < SAT_N; k++)
      for (int g = 0; g < 4; g++) begin
        int         p = g / 2;
        wset_t      w = sat_set(g);
        bit [127:0] x = sat_sample(k);
        longint     v [4];
        v[0] = SAT_ACC[p][k][0];
        v[1] = SAT_ACC[p][k][1];
        v[2] = -v[0];
        v[3] = -v[1];
        if (!chk[g].got.exists(first + k)) begin
          log.error($sformatf("saturation: group %0d sample %0d (table row %0d) never left", g, first + k, k));
          missing++;
          continue;
        end
        for (int a = 0; a < 4; a++) begin
          int     q = (a + g) % 4;
          longint acc [2];

          // The table against the arithmetic of section 8.1
          acc[0] = 0;
          acc[1] = 0;
          for (int l = 0; l < 4; l++) begin
            longint xi = s16(x[32*l+16 +: 16]);
            longint xq = s16(x[32*l +: 16]);
            longint wi = s12(w[4*a+l][23:12]);
            longint wq = s12(w[4*a+l][11:0]);
            acc[0] += wi * xi - wq * xq;
            acc[1] += wi * xq + wq * xi;
          end

          for (int lane = 0; lane < 2; lane++) begin
            int         sel  = SAT_LANE[q][lane];
            longint     r    = (acc[lane] + 1024) >>> 11;
            int         want = SAT_Y[p][k][sel];
            bit [15:0]  y    = chk[g].got[first + k][32*a + 16*(1 - lane) +: 16];
            int         bin  = -1;
            for (int i = 0; i < SAT_N; i++)
              if (SAT_R[i] == r)
                bin = i;
            if (acc[lane] != v[sel] || bin < 0
                || want != ((r > 32767) ? 32767 : (r < -32767) ? -32767 : int'(r)))
              log.error($sformatf("bench: saturation table row %0d, group %0d antenna %0d %s: acc %0d r %0d, table %0d and %0d",
                                  k, g, a, lane ? "Q" : "I", acc[lane], r, v[sel], want));
            else if (s16(y) != want) begin
              string text = $sformatf("group %0d antenna %0d %s, acc %0d (r = %0d): got %0d (%04h) expected %0d (%04h)",
                                      g, a, lane ? "Q" : "I", acc[lane], r, s16(y), y, want, 16'(want));
              log.error({"saturation: ", text});
              if (wrong == 0)
                first_wrong = text;
              wrong++;
            end
            else
              hit[g][a][lane][bin] = 1;
            checked++;
          end
        end
      end

    // Every lane of every antenna at every value of the table
    for (int g = 0; g < 4; g++)
      for (int a = 0; a < 4; a++)
        for (int lane = 0; lane < 2; lane++)
          for (int i = 0; i < SAT_N; i++)
            if (!hit[g][a][lane][i]) begin
              log.error($sformatf("saturation: group %0d antenna %0d %s never gave the output of r = %0d",
                                  g, a, lane ? "Q" : "I", SAT_R[i]));
              unseen++;
            end
    if (wrong > 0)
      log.error($sformatf("saturation: %0d of %0d lane outputs differ from the table, first %s",
                          wrong, checked, first_wrong), 1);
    if (unseen > 0)
      log.error($sformatf("saturation: %0d of %0d lane and value pairs never seen with the output of the table",
                          unseen, 4 * 4 * 2 * SAT_N), 1);
    log.note($sformatf("saturation: %0d lane outputs checked against the table, %0d wrong, %0d samples missing",
                       checked, wrong, missing));
  endtask

  // ==========================================================================
  // Source pacing of the directed FIFO tests
  // ==========================================================================

  // Rules 1 and 4 of the source timing obligations over samples first..last
  // of one active period (interface specification, section 3.3)
  function automatic void check_pacing(string name, int first, int last);
    real eighth = samp_late[first + 7];
    real low    = eighth;
    real high   = eighth;
    for (int id = first; id <= last; id++) begin
      if (samp_late[id] < low)
        low = samp_late[id];
      if (samp_late[id] > high)
        high = samp_late[id];
    end
    log.note($sformatf("%s: eighth sample %0.2f cycles late, lateness from %0.2f to %0.2f",
                       name, eighth, low, high));
    if (high > 16.0 || low < eighth - 56.0 || high > eighth + 56.0)
      log.error($sformatf("bench: %s breaks rule 1 or 4 of the source timing obligations", name));
  endfunction

  // ==========================================================================
  // Test: a load that a second load follows at once
  // ==========================================================================

  // A symbol of 8 samples whose only body start is its last sample, then a
  // symbol of 8 samples that starts with a body start gap edges later. The
  // first load ends too late to count, so every group is inactive in the
  // second symbol, and the third ramps from the late set to the second
  // load's set (interface specification, sections 5.4, 6.2 and 7.4).
  task automatic late_load(int gap, output symbol_ids_t ramp);
    symbol_ids_t ids;
    symbol_ids_t first;
    longint      body_edge;

    first = src.push_symbol(0, 7, 1);
    wait_accepted(first.body);
    body_edge = samp_edge[first.body];

    src.stream_at(body_edge + gap);
    ids  = src.push_symbol(0, 0, 8);
    ramp = src.push_symbol(0, 20, 20);
    for (int g = 0; g < 4; g++)
      for (int id = ramp.first; id < ramp.body; id++)
        chk[g].watch[id] = 1;

    wait_accepted(ids.first);
    if (samp_edge[ids.first] != body_edge + gap)
      log.error($sformatf("bench: symbol start %0d edges after the body start, %0d planned",
                          samp_edge[ids.first] - body_edge, gap));
    for (int g = 0; g < 4; g++)
      if (m.active[g])
        log.error($sformatf("bench: group %0d active after a load that ended too late", g));
  endtask

  // Prefix of the ramp after the late load, antenna by antenna
  function automatic void check_ramp(string name, symbol_ids_t ramp);
    for (int g = 0; g < 4; g++)
      for (int a = 0; a < 4; a++) begin
        int wrong = 0;
        int lost  = 0;
        for (int id = ramp.first; id < ramp.body; id++)
          if (!chk[g].got.exists(id) || !chk[g].want.exists(id))
            lost++;
          else if (chk[g].got[id][32*a +: 32] != chk[g].want[id][32*a +: 32])
            wrong++;
        if (wrong > 0 || lost > 0)
          log.error($sformatf("%s: group %0d antenna %0d, %0d of %0d prefix samples wrong, %0d not seen",
                              name, g, a, wrong, ramp.body - ramp.first, lost), 1);
      end
  endfunction

  task automatic test_loadload();
    symbol_ids_t ids;
    symbol_ids_t ramp8;
    symbol_ids_t ramp9;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(0, 13);
    program_and_wait(1);

    // Body starts 8 edges apart in symbols 2 and 3, 9 edges in 6 and 7
    src.stream_at(cyc + 20);
    ids = src.push_symbol(1, 16, 24);
    ids = src.push_symbol(0, 16, 24);
    late_load(8, ramp8);
    ids = src.push_symbol(0, 16, 24);
    late_load(9, ramp9);

    finish_stream();
    check_status("end of loadload");
    check_ramp("ramp after body starts 8 edges apart", ramp8);
    check_ramp("ramp after body starts 9 edges apart", ramp9);
  endtask

  // ==========================================================================
  // Test: short inactive symbol at the early limit
  // ==========================================================================

  // Two active periods around an inactive symbol of 4 samples at burst pace,
  // each period running 56 cycles ahead of its eighth sample, the limit of
  // rule 4 (interface specification, sections 3.3 and 8.4). No sample may
  // be dropped.
  task automatic test_shortidle();
    symbol_ids_t ids;
    symbol_ids_t first;
    symbol_ids_t second;
    int          first_last;
    int          second_last;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(1, 13);
    src.sch_act[3] = 4'h0;
    program_and_wait(1);

    // Symbol 0 and the first 8 samples of symbol 1, 16 cycles late
    src.stream_at(cyc + 20);
    src.paced     = 1;
    src.pace_late = 16.0;
    ids   = src.push_symbol(1, 16, 84);
    first = src.push_symbol_part(0, 16, 0, 8);
    wait_accepted(first.last);

    // Burst to 56 cycles ahead of the eighth sample, then the nominal rate
    src.pace_late = samp_late[first.last] - 56.0;
    ids = src.push_symbol_part(0, 16, 8, 150);
    ids = src.push_symbol(0, 16, 134);
    first_last = ids.last;

    // Symbol 3 and the first 8 samples of symbol 4 at burst pace
    src.asap_left = 12;
    ids    = src.push_symbol(0, 0, 4);
    second = src.push_symbol_part(0, 16, 0, 8);
    wait_accepted(second.last);

    // Burst again to 56 cycles ahead of that eighth sample
    src.pace_late = samp_late[second.last] - 56.0;
    ids = src.push_symbol_part(0, 16, 8, 40);
    for (int s = 5; s <= 13; s++)
      ids = src.push_symbol(0, 16, 24);
    second_last = ids.last;

    finish_stream();
    check_pacing("first active period", first.first, first_last);
    check_pacing("second active period", second.first, second_last);
    for (int g = 0; g < 4; g++)
      if (chk[g].drops_seen != 0)
        log.error($sformatf("group %0d: %0d samples dropped with the source inside its timing rules",
                            g, chk[g].drops_seen), 1);
    if (stat_overflow != 4'h0)
      log.error($sformatf("stat_overflow %04b with the source inside its timing rules", stat_overflow), 1);
    check_status("end of shortidle");
  endtask

  // ==========================================================================
  // Test: a second stop before the first has passed
  // ==========================================================================

  // One slot: inactive symbol 0, active symbols 1 and 2 running lead cycles
  // ahead of their eighth sample, symbols 3, 4 and 5 at burst pace with 4,
  // short_samples and 4 samples and only symbol 4 active, then active
  // symbols 6 to 13. The second stop comes while the read side still sends
  // the first period (interface specification, section 8.4).
  task automatic two_stops(int short_samples, real lead, output symbol_ids_t middle);
    symbol_ids_t ids;
    symbol_ids_t first;
    symbol_ids_t third;
    int          first_last;

    src.pace_late = 16.0;
    ids   = src.push_symbol(1, 16, 84);
    first = src.push_symbol_part(0, 16, 0, 8);
    wait_accepted(first.last);

    src.pace_late = samp_late[first.last] - lead;
    ids = src.push_symbol_part(0, 16, 8, 150);
    ids = src.push_symbol(0, 16, 134);
    first_last = ids.last;

    src.asap_left = 8 + short_samples;
    ids    = src.push_symbol(0, 0, 4);
    middle = src.push_symbol(0, 0, short_samples);
    ids    = src.push_symbol(0, 0, 4);
    for (int g = 0; g < 4; g++)
      for (int id = middle.first; id <= middle.last; id++)
        chk[g].watch[id] = 1;

    third = src.push_symbol(0, 16, 8);
    for (int s = 7; s <= 13; s++)
      ids = src.push_symbol(0, 16, 8);
    wait_accepted(ids.last);
    check_pacing("first active period", first.first, first_last);
    if (short_samples >= 8)
      check_pacing("second active period", middle.first, middle.last);
    check_pacing("third active period", third.first, ids.last);
  endtask

  // Samples of the short period on fe<g>_data: none of 4, all of 8
  function automatic void check_middle(symbol_ids_t middle);
    int count = middle.last - middle.first + 1;
    for (int g = 0; g < 4; g++) begin
      int seen = 0;
      for (int id = middle.first; id <= middle.last; id++)
        if (chk[g].got.exists(id))
          seen++;
      if (count < START_ENTRIES && seen > 0)
        log.error($sformatf("group %0d: %0d of the %0d samples of a short active period reached fe%0d_data",
                            g, seen, count, g), 1);
      if (count >= START_ENTRIES && seen < count)
        log.error($sformatf("group %0d: %0d of the %0d samples of an active period reached fe%0d_data",
                            g, seen, count, g), 1);
    end
  endfunction

  // The gap between two given runs was measured by every group's checker
  function automatic void check_gap(string name, int from_id, int to_id, int drained);
    for (int g = 0; g < 4; g++) begin
      int found = 0;
      foreach (chk[g].gaps[i])
        if (chk[g].gaps[i].from_id == from_id && chk[g].gaps[i].to_id == to_id) begin
          found++;
          if (chk[g].gaps[i].drained != drained)
            log.error($sformatf("group %0d: %s: %0d entries drained, %0d planned",
                                g, name, chk[g].gaps[i].drained, drained), 1);
        end
      if (found != 1)
        log.error($sformatf("group %0d: %s: gap between samples %0d and %0d measured %0d times",
                            g, name, from_id, to_id, found), 1);
    end
  endfunction

  // Two periods at rule 4's early limit around an inactive symbol of 4
  // samples, so the second one's run starts behind the first's and its tail
  // is long. Symbols 6 to 8 at burst pace hold 4, 6 and 4 samples, only
  // symbol 7 active, and the third period's first entries arrive while the
  // second period's run still goes out. The read side then sees 8 entries
  // behind a closed period of 6, which it must discard, and fe<g>_valid is
  // low for 1 dfe cycle between the first two runs and for 8 between the
  // last two (section 8.4).
  task automatic test_chainstops();
    symbol_ids_t ids;
    symbol_ids_t first;
    symbol_ids_t second;
    symbol_ids_t middle;
    symbol_ids_t third;
    int          first_last;
    int          second_last;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(1, 13);
    src.sch_act[3] = 4'h0;
    src.sch_act[6] = 4'h0;
    src.sch_act[8] = 4'h0;
    program_and_wait(1);

    src.stream_at(cyc + 20);
    src.paced     = 1;
    src.pace_late = 16.0;
    ids   = src.push_symbol(1, 16, 84);
    first = src.push_symbol_part(0, 16, 0, 8);
    wait_accepted(first.last);

    src.pace_late = samp_late[first.last] - 56.0;
    ids = src.push_symbol_part(0, 16, 8, 150);
    ids = src.push_symbol(0, 16, 134);
    first_last = ids.last;

    src.asap_left = 12;
    ids    = src.push_symbol(0, 0, 4);
    second = src.push_symbol_part(0, 16, 0, 8);
    wait_accepted(second.last);

    src.pace_late = samp_late[second.last] - 56.0;
    ids = src.push_symbol_part(0, 16, 8, 150);
    ids = src.push_symbol(0, 16, 134);
    second_last = ids.last;

    // The burst runs on through the third period's first 8 samples. Ended
    // at symbol 9, it leaves the eighth entry to arrive as the drain ends,
    // where the start threshold and the gap give the same start.
    src.asap_left = 22;
    ids    = src.push_symbol(0, 0, 4);
    middle = src.push_symbol(0, 0, 6);
    ids    = src.push_symbol(0, 0, 4);
    for (int g = 0; g < 4; g++)
      for (int id = middle.first; id <= middle.last; id++)
        chk[g].watch[id] = 1;

    third = src.push_symbol(0, 16, 8);
    for (int s = 10; s <= 13; s++)
      ids = src.push_symbol(0, 16, 8);
    wait_accepted(ids.last);

    finish_stream();
    check_pacing("first active period", first.first, first_last);
    check_pacing("second active period", second.first, second_last);
    check_pacing("third active period", third.first, ids.last);
    for (int g = 0; g < 4; g++)
      if (chk[g].drops_seen != 0)
        log.error($sformatf("group %0d: %0d samples dropped with the source inside its timing rules",
                            g, chk[g].drops_seen), 1);
    check_status("end of chainstops");
    check_middle(middle);
    check_gap("gap between the first two periods", first_last, second.first, 0);
    check_gap("gap across the short period", second_last, third.first, middle.last - middle.first + 1);
  endtask

  task automatic test_twostops();
    symbol_ids_t four;
    symbol_ids_t eight;

    power_on(40, 10);
    src.write_random_beams(14);
    src.plan_all_active(1, 13);
    src.sch_act[3] = 4'h0;
    src.sch_act[5] = 4'h0;
    program_and_wait(1);

    // A period of 4 samples between the stops, then one of 8
    src.stream_at(cyc + 20);
    src.paced = 1;
    two_stops(4, 40.0, four);
    two_stops(8, 40.0, eight);

    finish_stream();
    check_status("end of twostops");
    check_middle(four);
    check_middle(eight);

  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic int unsigned name_hash(string text);
    int unsigned h = 2166136261;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ int'(text[i])) * 16777619;
    return h;
  endfunction

  function automatic void final_report();
    longint low  = 0;
    longint high = 0;
    int     starts = 0;

    for (int g = 0; g < 4; g++)
      chk[g].finish();

    // The start of the read side is fixed within one dfe_clk cycle
    for (int g = 0; g < 4; g++)
      foreach (chk[g].restart_latency[i]) begin
        longint d = chk[g].restart_latency[i];
        if (starts == 0 || d < low)
          low = d;
        if (starts == 0 || d > high)
          high = d;
        starts++;
      end
    if (starts > 0) begin
      log.note($sformatf("restart latency from the FIFO write that completes the start threshold: %0.3f to %0.3f ns over %0d starts",
                         low / 1000.0, high / 1000.0, starts));
      if (high - low > (dfe_period_fs + 500) / 1000 + 2)
        log.error("restart latency spreads over more than one dfe_clk cycle");
    end

    if (m.errors > 0)
      log.error($sformatf("stimulus outside the model (%0d): %s", m.errors, m.error_text));
    log.note($sformatf("samples accepted %0d, configuration beats %0d, worst lateness %0d cycles",
                       samp_accepted, cfg_accepted, worst_lateness));
    if (log.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", log.errors);
      $display("BENCH FAIL");
    end
  endfunction

  // One test of a run
  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "ramp":       test_ramp();
      "pattern":    test_pattern();
      "loadwrite":  test_loadwrite();
      "slot":       test_slot();
      "overflow":   test_overflow();
      "restart":    test_restart();
      "cfgload":    test_cfgload();
      "status":     test_status();
      "cfgheld":    test_cfgheld();
      "resets":     test_resets();
      "review2":    test_review2();
      "short":      test_short_stop();
      "saturation": test_saturation();
      "loadload":   test_loadload();
      "shortidle":  test_shortidle();
      "twostops":   test_twostops();
      "chainstops": test_chainstops();
      default:      log.error($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test=a+b runs tests a and b in sequence, each from its own power_on.
  // Between them every checker closes the test before and starts its counts
  // afresh, and the next test draws the stimulus it draws when run alone.
  // A test that ends in scan mode (resets) must come last.
  task automatic next_test(string name);
    if (scan_on)
      bench_abort($sformatf("test %s follows a test that ends in scan mode", name));
    for (int g = 0; g < 4; g++) begin
      chk[g].finish();
      chk[g].next_test();
    end
    $display("NOTE  test %s", name);
    m.reseed(seed ^ name_hash(name));
    m.cov_round_tie    = 0;
    m.cov_saturated    = 0;
    m.cov_ramp_tie     = 0;
    m.cov_ramp_samples = 0;
    m.cov_full_ramps   = 0;
    m.cov_cut_ramps    = 0;
    cfg_edge.delete();
    burst_edges.delete();
    burst_ids_from  = -1;
    burst_ids_to    = -1;
    post_reset_step = 18;
    src.asap_left   = 0;
    src.late_jitter = 0;
    src.paced       = 0;
  endtask

  initial begin : main
    real    sample_cycles;
    longint resume_ps;
    string  tests [$];

    scan_clk      = 0;
    scan_en       = 0;
    scan_mode     = 0;
    scan_in       = '0;
    core_rst_n    = 1;
    for (int g = 0; g < 4; g++)
      dfe_rst_n[g] = 1;
    s_axis_tvalid = 0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;

    // Write side resumes at most 6 dfe_clk plus 8 core_clk cycles after
    // dfe_rst_n<g> rises
    sample_cycles = (1000.0 / 122.88) / period_ns;
    resume_ps     = (6 * dfe_period_fs + 8 * longint'(period_ns * 1.0e6)) / 1000;

    log = new();
    m   = new(seed ^ name_hash(tests[0]));
    src = new(m, log, sample_cycles);
    for (int g = 0; g < 4; g++) begin
      chk[g]       = new(g, m, log, resume_ps);
      dfe_t0_ps[g] = 300 + m.below(4069);
    end
    $display("NOTE  test %s seed %0d period %0.6f ns dfe phases %0d %0d %0d %0d ps",
             test_name, seed, period_ns, dfe_t0_ps[0], dfe_t0_ps[1], dfe_t0_ps[2], dfe_t0_ps[3]);
    period_fs = longint'(period_ns * 1.0e6);

    // Watchdog in simulated time, 100 us for each test of the run
    fork
      begin
        #(100000.0 * tests.size());
        bench_abort("watchdog: run did not finish");
      end
    join_none

    foreach (tests[i]) begin
      if (i > 0)
        next_test(tests[i]);
      run_test(tests[i]);
    end

    final_report();
    $finish;
  end

endmodule
