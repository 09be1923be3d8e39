// ============================================================================
// bf_model_pkg.sv : transaction-level reference model of bf_top
// ============================================================================

package bf_model_pkg;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int GROUPS    = 4;
  localparam int WEIGHTS   = 16;
  localparam int SYMBOLS   = 14;
  localparam int BEAMS     = 64;
  localparam int STAT_BITS = 14;

  localparam int STAT_OVERFLOW  = 0;
  localparam int STAT_UNDERFLOW = 4;
  localparam int STAT_RAMP_CUT  = 8;
  localparam int STAT_BAD       = 12;
  localparam int STAT_SLOT      = 13;

  // Entries of each group's FIFO, each one output sample
  localparam int FIFO_DEPTH = 32;

  // Last load beat from edge B + 13 to B + 17 after the body start at B
  // (interface specification, section 5.2)
  localparam int LOAD_END_MIN = 13;
  localparam int LOAD_END_MAX = 17;

  typedef enum {FIFO_WRITTEN, FIFO_OVERFLOW, FIFO_RESET_LOSS} fifo_write_t;

  // One weight is {I[11:0], Q[11:0]}, weight i = 4a + l
  typedef bit [WEIGHTS-1:0][23:0] wset_t;

  typedef struct packed {
    bit [3:0]               active;
    bit [GROUPS-1:0][127:0] y;
    bit [GROUPS-1:0][31:0]  period;
    bit [3:0]               ramp_cut;
    bit                     slot_error;
  } sample_result_t;

  typedef struct packed {
    bit        bad_packet;
    bit        set_written;
    bit        set_payload;
    bit [1:0]  set_group;
    bit [5:0]  set_beam;
    bit        clear;
    bit [15:0] clear_mask;
  } config_result_t;

  function automatic int s12(bit [11:0] v);
    return int'($signed(v));
  endfunction

  function automatic int s16(bit [15:0] v);
    return int'($signed(v));
  endfunction

  // Symmetric clamp of release 1.1 (interface specification, section
  // 8.1), so -32768 never appears on fe_data
  localparam int SAT_MAX = 32767;
  localparam int SAT_MIN = -32767;

  function automatic bit [15:0] sat16(longint v);
    if (v > SAT_MAX)
      return 16'h7FFF;
    if (v < SAT_MIN)
      return 16'h8001;
    return v[15:0];
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class bf_model;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // Weight table, kept across core reset
    wset_t     table_set   [GROUPS][BEAMS];
    bit        table_known [GROUPS][BEAMS];

    // Control and schedule
    int        ramp_step;
    bit        sched_active [SYMBOLS][GROUPS];
    bit [5:0]  sched_beam   [SYMBOLS][GROUPS];

    // Configuration decoder
    int        dec_state;
    bit [1:0]  dec_group;
    bit [5:0]  dec_beam;
    int        dec_count;
    wset_t     dec_set;

    // Symbol timer
    bit        timing_valid;
    int        sym_index;
    bit        body_seen;
    bit        active [GROUPS];
    bit        loaded [GROUPS];
    longint    load_edge;

    // Partitions
    wset_t     set_old   [GROUPS];
    wset_t     set_new   [GROUPS];
    wset_t     set_work  [GROUPS];
    bit        old_known [GROUPS];
    bit        new_known [GROUPS];
    bit        ramp_on   [GROUPS];
    int        ramp_j    [GROUPS];
    int        ramp_rs   [GROUPS];

    // A period is a run of consecutive active symbols of one group
    int        period_id [GROUPS];

    // Expected status bits
    bit [STAT_BITS-1:0] exp_stat;

    // Stimulus that the model cannot predict
    int        errors;
    string     error_text;

    // Coverage
    int        cov_round_tie;
    int        cov_saturated;
    int        cov_ramp_tie;
    int        cov_ramp_samples;
    int        cov_full_ramps;
    int        cov_cut_ramps;

    // The bench keeps its own generator so that the stimulus does not depend
    // on how often the design's models call $urandom.
    longint unsigned rng_state;

    localparam int DEC_HEADER = 0;
    localparam int DEC_SET    = 1;
    localparam int DEC_SKIP   = 2;

    function new(int unsigned seed);
      reseed(seed);
      for (int g = 0; g < GROUPS; g++) begin
        period_id[g] = 0;
        for (int b = 0; b < BEAMS; b++)
          table_known[g][b] = 0;
      end
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // A run of several tests restarts the generator for each of them, so
    // that each test draws the stimulus it draws when run alone
    function void reseed(int unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
      void'(next());
    endfunction

    function longint unsigned next();
      longint unsigned z;
      rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
      z = rng_state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int unsigned rand32();
      return int'(next() >> 32);
    endfunction

    // Uniform in [0, n)
    function int below(int n);
      if (n <= 1)
        return 0;
      return int'((next() >> 33) % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void core_reset();
      ramp_step    = 18;
      dec_state    = DEC_HEADER;
      dec_count    = 0;
      timing_valid = 0;
      sym_index    = 0;
      body_seen    = 0;
      load_edge    = -1;
      exp_stat     = '0;
      for (int s = 0; s < SYMBOLS; s++)
        for (int g = 0; g < GROUPS; g++) begin
          sched_active[s][g] = 0;
          sched_beam[s][g]   = '0;
        end
      for (int g = 0; g < GROUPS; g++) begin
        active[g]    = 0;
        loaded[g]    = 0;
        set_old[g]   = '0;
        set_new[g]   = '0;
        set_work[g]  = '0;
        old_known[g] = 1;
        new_known[g] = 1;
        ramp_on[g]   = 0;
        ramp_j[g]    = 0;
        ramp_rs[g]   = 18;
      end
    endfunction

    // A core reset during a weight burst leaves the beam partly written
    function void forget_beam(int g, int b);
      table_known[g][b] = 0;
    endfunction

    function void error(string text);
      errors++;
      error_text = text;
    endfunction

    // A load counts for the symbol that a symbol start at edge e begins
    // only if its last beat came at e or earlier (section 6.2). The bench
    // gives no edge (-1) where it does not track them.
    function bit load_done(longint e);
      if (e < 0 || load_edge < 0 || e - load_edge >= LOAD_END_MAX)
        return 1;
      if (e - load_edge < LOAD_END_MIN)
        return 0;
      error($sformatf("symbol start %0d edges after a body start, where a load may or may not have ended",
                      e - load_edge));
      return 1;
    endfunction

    function bit period_ended(int g, int p);
      return (p < period_id[g]) || (p == period_id[g] && !active[g]);
    endfunction

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    // Output of antenna a is {yI, yQ} in y[32a+31:32a]
    function bit [127:0] beamform(wset_t w, bit [127:0] x);
      bit [127:0] y;
      for (int a = 0; a < 4; a++) begin
        longint acc_i = 0;
        longint acc_q = 0;
        longint round_i;
        longint round_q;
        for (int l = 0; l < 4; l++) begin
          longint xi = s16(x[32*l+16 +: 16]);
          longint xq = s16(x[32*l +: 16]);
          longint wi = s12(w[4*a+l][23:12]);
          longint wq = s12(w[4*a+l][11:0]);
          acc_i += wi * xi - wq * xq;
          acc_q += wi * xq + wq * xi;
        end
        if ((acc_i & 2047) == 1024 || (acc_q & 2047) == 1024)
          cov_round_tie++;
        round_i = (acc_i + 1024) >>> 11;
        round_q = (acc_q + 1024) >>> 11;
        if (round_i > SAT_MAX || round_i < SAT_MIN || round_q > SAT_MAX || round_q < SAT_MIN)
          cov_saturated++;
        y[32*a+16 +: 16] = sat16(round_i);
        y[32*a +: 16]    = sat16(round_q);
      end
      return y;
    endfunction

    function int ramp_value(int w_old, int w_new, int k);
      int d = w_new - w_old;
      if (d == -1 && k == 8)
        cov_ramp_tie++;
      return w_old + ((d * k + 8) >>> 4);
    endfunction

    function wset_t ramp_set(wset_t w_old, wset_t w_new, int k);
      wset_t w;
      for (int i = 0; i < WEIGHTS; i++) begin
        int wi = ramp_value(s12(w_old[i][23:12]), s12(w_new[i][23:12]), k);
        int wq = ramp_value(s12(w_old[i][11:0]), s12(w_new[i][11:0]), k);
        w[i] = {wi[11:0], wq[11:0]};
      end
      return w;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration beat
    // ------------------------------------------------------------------------

    function config_result_t config_beat(bit [127:0] d, bit last);
      config_result_t r = '0;

      case (dec_state)

        // Dropping up to the next TLAST
        DEC_SKIP: begin
          if (last)
            dec_state = DEC_HEADER;
        end

        // Weight-set payload
        DEC_SET: begin
          r.set_payload = 1;
          for (int l = 0; l < 4; l++)
            dec_set[4*dec_count+l] = {d[32*l+16 +: 12], d[32*l +: 12]};
          dec_count++;
          if (dec_count < 4 && last) begin
            r.bad_packet = 1;
            dec_state    = DEC_HEADER;
          end
          else if (dec_count == 4 && !last) begin
            r.bad_packet = 1;
            dec_state    = DEC_SKIP;
          end
          else if (dec_count == 4) begin
            table_set[dec_group][dec_beam]   = dec_set;
            table_known[dec_group][dec_beam] = 1;
            r.set_written = 1;
            r.set_group   = dec_group;
            r.set_beam    = dec_beam;
            dec_state     = DEC_HEADER;
          end
        end

        // Header
        default: begin
          case (d[3:0])
            4'd1: begin
              if (last)
                r.bad_packet = 1;
              else begin
                dec_group = d[9:8];
                dec_beam  = d[21:16];
                dec_count = 0;
                dec_state = DEC_SET;
              end
            end
            4'd2: begin
              if (!last) begin
                r.bad_packet = 1;
                dec_state    = DEC_SKIP;
              end
              else if (d[11:8] > 13)
                r.bad_packet = 1;
              else
                for (int g = 0; g < GROUPS; g++) begin
                  sched_beam[d[11:8]][g]   = d[16+8*g +: 6];
                  sched_active[d[11:8]][g] = d[16+8*g+7];
                end
            end
            4'd3: begin
              if (!last) begin
                r.bad_packet = 1;
                dec_state    = DEC_SKIP;
              end
              else if (d[8] && (d[20:16] == 0 || d[20:16] > 22))
                r.bad_packet = 1;
              else begin
                if (d[8])
                  ramp_step = int'(d[20:16]);
                if (d[9]) begin
                  r.clear      = 1;
                  r.clear_mask = d[47:32];
                  exp_stat     = exp_stat & ~d[32 +: STAT_BITS];
                end
              end
            end
            default: begin
              r.bad_packet = 1;
              if (!last)
                dec_state = DEC_SKIP;
            end
          endcase
        end

      endcase

      if (r.bad_packet)
        exp_stat[STAT_BAD] = 1;
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Sample beat
    // ------------------------------------------------------------------------

    function sample_result_t sample_beat(bit [127:0] x, bit [3:0] user, longint accepted = -1);
      sample_result_t r = '0;
      bit was_active [GROUPS];
      bit first_body;
      bit do_load;
      bit done = 1;

      for (int g = 0; g < GROUPS; g++)
        was_active[g] = active[g];
      if (user[0])
        done = load_done(accepted);

      // Slot and symbol timer
      if (user[0]) begin
        body_seen = 0;
        if (user[2]) begin
          if (timing_valid && sym_index != 13) begin
            r.slot_error = 1;
            for (int g = 0; g < GROUPS; g++) begin
              active[g] = 0;
              loaded[g] = 0;
            end
          end
          else
            for (int g = 0; g < GROUPS; g++) begin
              active[g] = loaded[g] && done;
              loaded[g] = 0;
            end
          sym_index    = 0;
          timing_valid = 1;
        end
        else if (timing_valid) begin
          if (sym_index == 13) begin
            r.slot_error = 1;
            timing_valid = 0;
            for (int g = 0; g < GROUPS; g++) begin
              active[g] = 0;
              loaded[g] = 0;
            end
          end
          else begin
            sym_index++;
            for (int g = 0; g < GROUPS; g++) begin
              active[g] = loaded[g] && done;
              loaded[g] = 0;
            end
          end
        end
      end

      first_body = user[1] && !body_seen;
      if (user[1])
        body_seen = 1;
      do_load = first_body && timing_valid;

      for (int g = 0; g < GROUPS; g++) begin
        if (active[g] && !was_active[g])
          period_id[g]++;
        r.period[g] = period_id[g];
      end

      // Partitions: ramp and products
      for (int g = 0; g < GROUPS; g++) begin
        if (!active[g])
          continue;
        r.active[g] = 1;
        if (user[0]) begin
          ramp_on[g] = 1;
          ramp_j[g]  = 0;
          ramp_rs[g] = ramp_step;
        end
        if (ramp_on[g]) begin
          int k = ramp_j[g] / ramp_rs[g] + 1;
          if (k > 16)
            k = 16;
          if (!old_known[g] || !new_known[g])
            error($sformatf("group %0d ramps between sets that were never written", g));
          if (first_body && k < 16) begin
            r.ramp_cut[g] = 1;
            set_work[g]   = set_new[g];
            ramp_on[g]    = 0;
            cov_cut_ramps++;
          end
          else if (k == 16) begin
            set_work[g] = set_new[g];
            ramp_on[g]  = 0;
            cov_full_ramps++;
          end
          else begin
            set_work[g] = ramp_set(set_old[g], set_new[g], k);
            cov_ramp_samples++;
          end
          ramp_j[g]++;
        end
        r.y[g] = beamform(set_work[g], x);
      end

      // Loads for the next symbol follow the products of this sample
      if (do_load) begin
        int next_symbol = (sym_index + 1) % SYMBOLS;
        load_edge = accepted;
        for (int g = 0; g < GROUPS; g++)
          if (sched_active[next_symbol][g]) begin
            int b = sched_beam[next_symbol][g];
            loaded[g]    = 1;
            set_old[g]   = set_new[g];
            old_known[g] = new_known[g];
            set_new[g]   = table_set[g][b];
            new_known[g] = table_known[g][b];
          end
      end

      for (int g = 0; g < GROUPS; g++)
        if (r.ramp_cut[g])
          exp_stat[STAT_RAMP_CUT+g] = 1;
      if (r.slot_error)
        exp_stat[STAT_SLOT] = 1;
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Events found at the outputs
    // ------------------------------------------------------------------------

    function void flag_overflow(int g);
      exp_stat[STAT_OVERFLOW+g] = 1;
    endfunction

    function void flag_underflow(int g);
      exp_stat[STAT_UNDERFLOW+g] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // FIFO write side (doc/interface.rst, sections 8.4 and 10.3)
    // ------------------------------------------------------------------------

    // Outcome of one sample at the write side of a group's FIFO. held is the
    // number of entries that the write side counts as stored. reset_seen is
    // high from the first core cycle in which the write side sees a
    // front-end reset until both sides are out of reset. The reset comes
    // first: a sample that meets a full FIFO in that first cycle is lost to
    // the reset and sets no stat_overflow bit.
    function fifo_write_t fifo_write(int g, int held, bit reset_seen);
      if (reset_seen)
        return FIFO_RESET_LOSS;
      if (held >= FIFO_DEPTH) begin
        flag_overflow(g);
        return FIFO_OVERFLOW;
      end
      return FIFO_WRITTEN;
    endfunction

    // ------------------------------------------------------------------------
    // Packet builders
    // ------------------------------------------------------------------------

    function bit [127:0] weight_header(int g, int b);
      bit [127:0] d = '0;
      d[3:0]   = 4'd1;
      d[9:8]   = g[1:0];
      d[21:16] = b[5:0];
      return d;
    endfunction

    function bit [127:0] weight_payload(wset_t w, int a);
      bit [127:0] d = '0;
      for (int l = 0; l < 4; l++) begin
        d[32*l+16 +: 12] = w[4*a+l][23:12];
        d[32*l +: 12]    = w[4*a+l][11:0];
      end
      return d;
    endfunction

    function bit [127:0] schedule_header(int s, bit [3:0] act, bit [3:0][5:0] beam);
      bit [127:0] d = '0;
      d[3:0]  = 4'd2;
      d[11:8] = s[3:0];
      for (int g = 0; g < GROUPS; g++) begin
        d[16+8*g +: 6] = beam[g];
        d[16+8*g+7]    = act[g];
      end
      return d;
    endfunction

    function bit [127:0] control_header(bit write_step, int step, bit clear, bit [15:0] mask);
      bit [127:0] d = '0;
      d[3:0]   = 4'd3;
      d[8]     = write_step;
      d[9]     = clear;
      d[20:16] = step[4:0];
      d[47:32] = mask;
      return d;
    endfunction

    // Noise in the reserved bits of a weight header (1), schedule header (2),
    // control header (3) or weight payload (4)
    function bit [127:0] reserved_noise(bit [127:0] d, int kind);
      bit [127:0] n = {next(), next()};
      case (kind)
        1: d = d | (n & ~128'h0000_0000_0000_0000_0000_0000_003F_030F);
        2: d = d | (n & ~128'h0000_0000_0000_0000_0000_BFBF_BFBF_0F0F);
        3: d = d | (n & ~128'h0000_0000_0000_0000_0000_FFFF_001F_030F);
        4: d = d | (n & 128'hF000_F000_F000_F000_F000_F000_F000_F000);
        default: ;
      endcase
      return d;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus data
    // ------------------------------------------------------------------------

    function bit [11:0] random_weight_part();
      case (below(10))
        0:       return 12'h7FF;
        1:       return 12'h800;
        2:       return 12'h801;
        3:       return 12'h000;
        default: return 12'(rand32());
      endcase
    endfunction

    function wset_t random_set();
      wset_t w;
      for (int i = 0; i < WEIGHTS; i++)
        w[i] = {random_weight_part(), random_weight_part()};
      return w;
    endfunction

    // A successor of w with steps of -1, +1, small steps and full swings
    function wset_t derived_set(wset_t w);
      wset_t n;
      for (int i = 0; i < WEIGHTS; i++)
        for (int h = 0; h < 2; h++) begin
          int v = s12(w[i][12*h +: 12]);
          int c = below(8);
          if (c <= 1)
            v = v - 1;
          else if (c == 2)
            v = v + 1;
          else if (c == 3)
            v = v + range(-40, 40);
          else if (c == 4)
            v = (v >= 0) ? -2048 : 2047;
          else
            v = s12(12'(rand32()));
          if (v > 2047)
            v = 2047;
          if (v < -2048)
            v = -2048;
          n[i][12*h +: 12] = v[11:0];
        end
      return n;
    endfunction

    function bit [15:0] random_component(int shift);
      case (below(40))
        0:       return 16'h7FFF;
        1:       return 16'h8000;
        2:       return 16'h0000;
        3:       return 16'h0400;
        4:       return 16'hFC00;
        default: return 16'($signed(16'(rand32())) >>> shift);
      endcase
    endfunction

    function bit [127:0] random_sample();
      bit [127:0] x;
      int shift = below(4);
      for (int l = 0; l < 4; l++) begin
        x[32*l+16 +: 16] = random_component(shift);
        x[32*l +: 16]    = random_component(shift);
      end
      return x;
    endfunction

  endclass

  // ==========================================================================
  // Partition clock gate
  // ==========================================================================

  localparam int GATE_CLOSED = 0;
  localparam int GATE_EITHER = 1;
  localparam int GATE_OPEN   = 2;

  // Expected state of one partition's regional gate, from doc/plan.rst
  // section 5.2 and doc/interface.rst sections 8.2, 9 and 11. The gate is
  // open while a sample is in the partition (from the edge that samples
  // bc_valid to its FIFO write 16 edges later) and while a load is in
  // flight (its beats and the two edges that store the last one); st_idle
  // is low for the same sample and load. Once the
  // group has been inactive for a while with no sample, load, output beat or
  // reset, the partition has nothing left to do and the gate is closed:
  // this holds in every idle symbol longer than those margins. Between the
  // two the gate may be either.
  class bf_gate_model;
    localparam int SAMPLE_EDGES = 16;
    localparam int LOAD_STORE   = 2;
    localparam int QUIET_INPUT  = 400;
    localparam int QUIET_OUTPUT = 200;
    localparam int QUIET_RESET  = 300;

    longint sampled [$];
    longint last_sample = -100000;
    longint first_beat  = -100000;
    longint last_beat   = -100000;
    longint last_active = -100000;
    longint last_fe     = -100000;
    longint last_reset  = -100000;
    int     samples;
    int     beats;
    int     stretches;
    bit     in_stretch;

    // Edges that sample bc_valid high, the last few of them
    function void sample_at(longint k);
      last_sample = k;
      sampled.push_back(k);
      while (sampled.size() > 4)
        void'(sampled.pop_front());
      samples++;
    endfunction

    function bit in_flight(longint k, bit from_edge);
      foreach (sampled[i])
        if ((from_edge ? k >= sampled[i] : k > sampled[i]) && k <= sampled[i] + SAMPLE_EDGES)
          return 1;
      return 0;
    endfunction

    function void load_beat_at(longint k);
      if (k != last_beat + 1)
        first_beat = k;
      last_beat = k;
      beats++;
    endfunction

    function void active_at(longint k, bit active);
      if (active)
        last_active = k;
    endfunction

    function void fe_at(longint k, bit valid);
      if (valid)
        last_fe = k;
    endfunction

    function void reset_edge(longint k);
      last_reset = k;
    endfunction

    // st_idle as the partition leaves it after edge j must be low
    function bit must_be_busy(longint j);
      return in_flight(j, 0) || (j > first_beat && j <= last_beat + LOAD_STORE);
    endfunction

    // The gate's enable for edge k
    function int part_gate(longint k);
      bit quiet = k - last_sample > QUIET_INPUT && k - last_beat > QUIET_INPUT
               && k - last_active > QUIET_INPUT && k - last_fe > QUIET_OUTPUT
               && k - last_reset > QUIET_RESET;
      if (quiet) begin
        if (!in_stretch)
          stretches++;
        in_stretch = 1;
        return GATE_CLOSED;
      end
      in_stretch = 0;
      if (in_flight(k, 1) || (k >= first_beat && k <= last_beat + LOAD_STORE))
        return GATE_OPEN;
      return GATE_EITHER;
    endfunction
  endclass

endpackage
