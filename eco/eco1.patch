ECO 1 of release 1.0.1: symmetric saturation of the antenna outputs

bf_round clamps to -32767 and 32767, so that -32768 never appears on
fe_data (interface specification, section 8.1). The model follows, and
the testbench gains the saturation run, a check against -32768 in every
run and runs that hold two tests in sequence. make applies this patch
with patch -p1 to a copy of rtl/ and tb/ under build/eco1/src.

diff -ruN a/rtl/bf_round.sv b/rtl/bf_round.sv
--- a/rtl/bf_round.sv
+++ b/rtl/bf_round.sv
@@ -14,7 +14,7 @@
   assign shifted = 20'(biased >>> 11);
 
   assign y = (shifted > 20'sd32767)  ? 16'sh7fff
-           : (shifted < -20'sd32768) ? 16'sh8000
+           : (shifted < -20'sd32767) ? 16'sh8001
            :                           shifted[15:0];
 
 endmodule
diff -ruN a/tb/bf_model_pkg.sv b/tb/bf_model_pkg.sv
--- a/tb/bf_model_pkg.sv
+++ b/tb/bf_model_pkg.sv
@@ -54,11 +54,16 @@
     return int'($signed(v));
   endfunction
 
+  // Symmetric clamp of release 1.1 (interface specification, section
+  // 8.1), so -32768 never appears on fe_data
+  localparam int SAT_MAX = 32767;
+  localparam int SAT_MIN = -32767;
+
   function automatic bit [15:0] sat16(longint v);
-    if (v > 32767)
+    if (v > SAT_MAX)
       return 16'h7FFF;
-    if (v < -32768)
-      return 16'h8000;
+    if (v < SAT_MIN)
+      return 16'h8001;
     return v[15:0];
   endfunction
 
@@ -132,8 +137,7 @@
     localparam int DEC_SKIP   = 2;
 
     function new(int unsigned seed);
-      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
-      void'(next());
+      reseed(seed);
       for (int g = 0; g < GROUPS; g++) begin
         period_id[g] = 0;
         for (int b = 0; b < BEAMS; b++)
@@ -146,6 +150,13 @@
     // Random numbers
     // ------------------------------------------------------------------------
 
+    // A run of several tests restarts the generator for each of them, so
+    // that each test draws the stimulus it draws when run alone
+    function void reseed(int unsigned seed);
+      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
+      void'(next());
+    endfunction
+
     function longint unsigned next();
       longint unsigned z;
       rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
@@ -239,7 +250,7 @@
           cov_round_tie++;
         round_i = (acc_i + 1024) >>> 11;
         round_q = (acc_q + 1024) >>> 11;
-        if (round_i > 32767 || round_i < -32768 || round_q > 32767 || round_q < -32768)
+        if (round_i > SAT_MAX || round_i < SAT_MIN || round_q > SAT_MAX || round_q < SAT_MIN)
           cov_saturated++;
         y[32*a+16 +: 16] = sat16(round_i);
         y[32*a +: 16]    = sat16(round_q);
diff -ruN a/tb/bf_top_tb.sv b/tb/bf_top_tb.sv
--- a/tb/bf_top_tb.sv
+++ b/tb/bf_top_tb.sv
@@ -78,9 +78,10 @@
     int errors;
     int printed;
 
-    function void error(string text);
+    // A summary line is printed even past the limit
+    function void error(string text, bit summary = 0);
       errors++;
-      if (printed < 40) begin
+      if (printed < 40 || summary) begin
         printed++;
         $display("ERROR %0.3f ns: %s", $realtime, text);
       end
@@ -210,6 +211,16 @@
       return push_symbol_part(slot, prefix, 0, prefix + body);
     endfunction
 
+    // Gives a queued sample the data of a directed test
+    function void set_sample_data(int id, bit [127:0] data);
+      foreach (samp_q[n])
+        if (samp_q[n].id == id) begin
+          samp_q[n].data = data;
+          return;
+        end
+      log.error($sformatf("bench: sample %0d already offered", id));
+    endfunction
+
     // Moves a queued sample, and those behind it, to a later offer
     function void set_sample_due(int id, longint due);
       int i = -1;
@@ -344,6 +355,7 @@
     bit          after_dres;
 
     longint      restart_latency [$];
+    int          restart_base;
     longint      underflow_ps [$];
     longint      overflow_ps  [$];
     int          runs_started;
@@ -354,6 +366,11 @@
     int          samples_checked;
     int          dres_restarts;
 
+    // Output of the samples that a directed test reads back, by id
+    bit          watch  [int];
+    bit [63:0]   got_lo [int];
+    bit [127:0]  got    [int];
+
     function new(int group, bf_model model, bench_log l, longint resume);
       g         = group;
       m         = model;
@@ -462,6 +479,13 @@
       exp_t s;
       bit run_start = !in_run;
 
+      // From release 1.1 the clamp is symmetric and -32768 never appears
+      // (interface specification, section 8.1)
+      for (int f = 0; f < 4; f++)
+        if (d[16*f +: 16] == 16'h8000)
+          log.error($sformatf("group %0d: -32768 in fe%0d_data[%0d:%0d], beat %016h",
+                              g, g, 16*f + 15, 16*f, d));
+
       if (run_start) begin
         in_run  = 1;
         beat_no = 0;
@@ -498,6 +522,8 @@
         out_ps.push_back(t);
         while (out_ps.size() > 0 && out_ps[0] < t - 400000)
           void'(out_ps.pop_front());
+        if (s.id >= 0 && watch.exists(s.id))
+          got_lo[s.id] = d;
         cur     = s;
         beat_no = 1;
       end
@@ -505,6 +531,8 @@
         if (cur.id >= 0 && d != cur.y[127:64])
           log.error($sformatf("group %0d sample %0d beat 1: got %016h expected %016h",
                               g, cur.id, d, cur.y[127:64]));
+        if (cur.id >= 0 && watch.exists(cur.id))
+          got[cur.id] = {d, got_lo[cur.id]};
         samples_checked++;
         beat_no = 0;
       end
@@ -579,6 +607,20 @@
       if (samples_checked == 0)
         log.error($sformatf("group %0d: no output sample checked", g));
     endfunction
+
+    // Counts start afresh for the next test of a run; the restart
+    // latencies are kept for the run's spread check
+    function void next_test();
+      exp_q.delete();
+      runs_started    = 0;
+      underflows_seen = 0;
+      drops_seen      = 0;
+      reset_losses    = 0;
+      tail_discards   = 0;
+      samples_checked = 0;
+      dres_restarts   = 0;
+      restart_base    = restart_latency.size();
+    endfunction
   endclass
 
   // ==========================================================================
@@ -1039,7 +1081,7 @@
 
   // All resets together from power-up, each held for its given length
   task automatic power_on(int core_cycles, int dfe_cycles);
-    longint start = clear_of_edges(200);
+    longint start = clear_of_edges(now_ps() + 200);
     longint core_rise;
     longint dfe_rise;
     wait_until_ps(start);
@@ -1834,7 +1876,7 @@
 
     starts = 0;
     for (int g = 0; g < 4; g++)
-      starts += chk[g].restart_latency.size();
+      starts += chk[g].restart_latency.size() - chk[g].restart_base;
     if (starts < 20)
       log.error($sformatf("only %0d restarts measured", starts));
   endtask
@@ -2310,6 +2352,10 @@
       return;
     end
 
+    for (int f = 0; f < 4; f++)
+      if (d[16*f +: 16] == 16'h8000)
+        log.error($sformatf("scan: group %0d: -32768 in fe%0d_data, beat %016h", g, g, d));
+
     if (run_start) begin
       scan_run[g]  = 1;
       scan_beat[g] = 0;
@@ -2597,6 +2643,263 @@
   endtask
 
   // ==========================================================================
+  // Test: saturation (interface specification, section 8.1)
+  // ==========================================================================
+
+  // Every antenna of every group is driven, on I and on Q, to accumulators
+  // that round to r = -32769, -32768, -32767, -32766, 32766, 32767, 32768
+  // and 32769, the limits of the clamp and the values on either side of
+  // them. sat16 clamps r to -32767 and 32767 (release 1.1; release 1.0.1
+  // clamps to -32768 and gives -32768 for the first two).
+  //
+  // Weights (WI, WQ), Q1.11 as integers. Groups 0 and 1 (pair A) use a
+  // coarse weight U on layer 0 and a fine weight F on layer 1, groups 2 and
+  // 3 (pair B) U on layer 3 and F on layer 2; every other weight is 0.
+  // Antenna a of group g takes U and F times j^q, with q = (a + g) mod 4
+  // and j (WI, WQ) = (-WQ, WI):
+  //
+  //   pair | U             | F        | coarse layer | fine layer
+  //   A    | ( 2047, 2047) | (64,  0) | 0            | 1
+  //   B    | (-2046, 2047) | ( 0, -37)| 3            | 2
+  //
+  //   q | U of pair A    F of A    | U of pair B     F of B
+  //   0 | ( 2047,  2047) ( 64,  0) | (-2046,  2047) (  0, -37)
+  //   1 | (-2047,  2047) (  0, 64) | (-2047, -2046) ( 37,   0)
+  //   2 | (-2047, -2047) (-64,  0) | ( 2046, -2047) (  0,  37)
+  //   3 | ( 2047, -2047) (  0,-64) | ( 2047,  2046) (-37,   0)
+  //
+  // The weights go in as beam 1 of every group, scheduled in symbol 1, and
+  // ramp from the reset set across a prefix of 16 samples with ramp_step 1
+  // (section 7.2), so the body's samples meet the settled set.
+  //
+  // Accumulators. By section 8.1 the accumulator of a pair is the complex
+  // sum A = U * x[coarse] + F * x[fine], and that of antenna a is j^q A:
+  //
+  //   q | accI | accQ
+  //   0 |  AI  |  AQ
+  //   1 | -AQ  |  AI
+  //   2 | -AI  | -AQ
+  //   3 |  AQ  | -AI
+  //
+  // Body sample k (0 to 7) drives r of AI to R[k] and r of AQ to
+  // R[(k + 3) mod 8], R being the eight values above in order, so that over
+  // the eight samples each lane of each antenna meets every value. Pair A
+  // puts AI one above the tie at the bottom of its range (2048 r - 1023) and
+  // AQ at the top of its range (2048 r + 1023), pair B the other way round.
+  // No accumulator is a tie, so -A rounds to -r, at the other end of its
+  // range. Samples (xI, xQ), Q1.15 as integers, and the outputs for
+  // AI, AQ, -AI and -AQ:
+  //
+  //   k | r of AI, AQ    | pair | coarse x        | fine x         | AI, AQ               | release 1.1                 | release 1.0.1
+  //   0 | -32769, -32766 | A    | (-32768,      1) | ( -528,  -464) | -67111935, -67103745 | -32767 -32766  32767  32766 | -32768 -32766  32767  32766
+  //   0 | -32769, -32766 | B    | (   -29,  32737) | ( 1798, -4232) | -67109889, -67105791 | -32767 -32766  32767  32766 | -32768 -32766  32767  32766
+  //   1 | -32768,  32766 | A    | (   -32,  32737) | ( -496,  2479) | -67109887,  67105791 | -32767  32766  32767 -32766 | -32768  32766  32767 -32766
+  //   1 | -32768,  32766 | B    | ( 32742,    -36) | ( -195, -5173) | -67107841,  67103745 | -32767  32766  32767 -32766 | -32768  32766  32767 -32766
+  //   2 | -32767,  32767 | A    | (   -32,  32737) | ( -464,  2511) | -67107839,  67107839 | -32767  32767  32767 -32767 | -32767  32767  32767 -32767
+  //   2 | -32767,  32767 | B    | ( 32738,    -18) | (-1467, -4343) | -67105793,  67105793 | -32767  32767  32767 -32767 | -32767  32767  32767 -32767
+  //   3 | -32766,  32768 | A    | (   -32,  32737) | ( -432,  2543) | -67105791,  67109887 | -32766  32767  32766 -32767 | -32766  32767  32766 -32768
+  //   3 | -32766,  32768 | B    | ( 32734,    -37) | ( -693, -5560) | -67103745,  67107841 | -32766  32767  32766 -32767 | -32766  32767  32766 -32768
+  //   4 |  32766,  32769 | A    | ( 32736,    -31) | (  464,  2575) |  67103745,  67111935 |  32766  32767 -32766 -32767 |  32766  32767 -32766 -32768
+  //   4 |  32766,  32769 | B    | (   -24, -32757) | (-3735,    84) |  67105791,  67109889 |  32766  32767 -32766 -32767 |  32766  32767 -32766 -32768
+  //   5 |  32767, -32769 | A    | (     0, -32767) | (  496,  -560) |  67105793, -67109889 |  32767 -32767 -32767  32767 |  32767 -32768 -32767  32767
+  //   5 |  32767, -32769 | B    | (-32752,    -41) | ( 4121,   360) |  67107839, -67111935 |  32767 -32767 -32767  32767 |  32767 -32768 -32767  32767
+  //   6 |  32768, -32768 | A    | (     0, -32767) | (  528,  -528) |  67107841, -67107841 |  32767 -32767 -32767  32767 |  32767 -32768 -32768  32767
+  //   6 |  32768, -32768 | B    | (-32756,    -23) | ( 2849,  1190) |  67109887, -67109887 |  32767 -32767 -32767  32767 |  32767 -32768 -32768  32767
+  //   7 |  32769, -32767 | A    | (     0, -32767) | (  560,  -496) |  67109889, -67105793 |  32767 -32767 -32767  32767 |  32767 -32767 -32768  32767
+  //   7 |  32769, -32767 | B    | (-32760,    -42) | ( 3623,   -27) |  67111935, -67107839 |  32767 -32767 -32767  32767 |  32767 -32767 -32768  32767
+  //
+  // For example antenna 2 of group 1 (q = 3) in sample 1 has accI = AQ of
+  // pair A = 67105791 (r = 32766, output 32766) and accQ = -AI = 67109887
+  // (r = 32768, output 32767); antenna 0 of group 2 (q = 2) in sample 6 has
+  // accI = -AI of pair B = -67109887 (r = -32768, output -32767).
+  localparam int SAT_N = 8;
+  localparam int SAT_R [SAT_N] = '{-32769, -32768, -32767, -32766, 32766, 32767, 32768, 32769};
+
+  // Weights of each pair as (WI, WQ), and their layers
+  localparam int SAT_U      [2][2] = '{'{2047, 2047}, '{-2046, 2047}};
+  localparam int SAT_F      [2][2] = '{'{64, 0}, '{0, -37}};
+  localparam int SAT_COARSE [2]    = '{0, 3};
+  localparam int SAT_FINE   [2]    = '{1, 2};
+
+  // Body sample k, layer l, (xI, xQ)
+  localparam int SAT_X [SAT_N][4][2] = '{
+    '{'{-32768,      1}, '{-528, -464}, '{ 1798, -4232}, '{   -29,  32737}},
+    '{'{   -32,  32737}, '{-496, 2479}, '{ -195, -5173}, '{ 32742,    -36}},
+    '{'{   -32,  32737}, '{-464, 2511}, '{-1467, -4343}, '{ 32738,    -18}},
+    '{'{   -32,  32737}, '{-432, 2543}, '{ -693, -5560}, '{ 32734,    -37}},
+    '{'{ 32736,    -31}, '{ 464, 2575}, '{-3735,    84}, '{   -24, -32757}},
+    '{'{     0, -32767}, '{ 496, -560}, '{ 4121,   360}, '{-32752,    -41}},
+    '{'{     0, -32767}, '{ 528, -528}, '{ 2849,  1190}, '{-32756,    -23}},
+    '{'{     0, -32767}, '{ 560, -496}, '{ 3623,   -27}, '{-32760,    -42}}};
+
+  // Pair, body sample k, (AI, AQ)
+  localparam int SAT_ACC [2][SAT_N][2] = '{
+    '{'{-67111935, -67103745}, '{-67109887,  67105791}, '{-67107839,  67107839}, '{-67105791,  67109887},
+      '{ 67103745,  67111935}, '{ 67105793, -67109889}, '{ 67107841, -67107841}, '{ 67109889, -67105793}},
+    '{'{-67109889, -67105791}, '{-67107841,  67103745}, '{-67105793,  67105793}, '{-67103745,  67107841},
+      '{ 67105791,  67109889}, '{ 67107839, -67111935}, '{ 67109887, -67109887}, '{ 67111935, -67107839}}};
+
+  // Pair, body sample k: release 1.1 outputs for AI, AQ, -AI, -AQ
+  localparam int SAT_Y [2][SAT_N][4] = '{
+    '{'{-32767, -32766,  32767,  32766}, '{-32767,  32766,  32767, -32766},
+      '{-32767,  32767,  32767, -32767}, '{-32766,  32767,  32766, -32767},
+      '{ 32766,  32767, -32766, -32767}, '{ 32767, -32767, -32767,  32767},
+      '{ 32767, -32767, -32767,  32767}, '{ 32767, -32767, -32767,  32767}},
+    '{'{-32767, -32766,  32767,  32766}, '{-32767,  32766,  32767, -32766},
+      '{-32767,  32767,  32767, -32767}, '{-32766,  32767,  32766, -32767},
+      '{ 32766,  32767, -32766, -32767}, '{ 32767, -32767, -32767,  32767},
+      '{ 32767, -32767, -32767,  32767}, '{ 32767, -32767, -32767,  32767}}};
+
+  // Which of AI, AQ, -AI, -AQ (0 to 3) lane I (0) or Q (1) of rotation q
+  // carries
+  localparam int SAT_LANE [4][2] = '{'{0, 1}, '{3, 0}, '{2, 3}, '{1, 2}};
+
+  // (wi, wq) times j^q
+  function automatic bit [23:0] sat_weight(int wi, int wq, int q);
+    for (int n = 0; n < q; n++) begin
+      int t = wi;
+      wi = -wq;
+      wq = t;
+    end
+    return {wi[11:0], wq[11:0]};
+  endfunction
+
+  function automatic wset_t sat_set(int g);
+    wset_t w = '0;
+    int    p = g / 2;
+    for (int a = 0; a < 4; a++) begin
+      int q = (a + g) % 4;
+      w[4*a + SAT_COARSE[p]] = sat_weight(SAT_U[p][0], SAT_U[p][1], q);
+      w[4*a + SAT_FINE[p]]   = sat_weight(SAT_F[p][0], SAT_F[p][1], q);
+    end
+    return w;
+  endfunction
+
+  function automatic bit [127:0] sat_sample(int k);
+    bit [127:0] x;
+    for (int l = 0; l < 4; l++) begin
+      x[32*l+16 +: 16] = 16'(SAT_X[k][l][0]);
+      x[32*l +: 16]    = 16'(SAT_X[k][l][1]);
+    end
+    return x;
+  endfunction
+
+  task automatic test_saturation();
+    symbol_ids_t ids;
+    int          first;
+    int          checked = 0;
+    int          missing = 0;
+    int          wrong   = 0;
+    int          unseen  = 0;
+    string       first_wrong;
+    bit [SAT_N-1:0] hit [4][4][2];
+
+    power_on(40, 10);
+    for (int g = 0; g < 4; g++)
+      src.write_beam(g, 1, sat_set(g));
+    src.plan_all_active(1, 1);
+    program_and_wait(1);
+
+    // Symbol 0 inactive; symbol 1 ramps over samples 0 to 15 and holds the
+    // settled set from sample 15, the table's samples from the body start
+    // at sample 16, then eight random samples
+    src.stream_at(cyc + 20);
+    ids = src.push_symbol(1, 16, 8);
+    ids = src.push_symbol(0, 16, 16);
+    first = ids.body;
+    for (int k = 0; k < SAT_N; k++) begin
+      src.set_sample_data(first + k, sat_sample(k));
+      for (int g = 0; g < 4; g++)
+        chk[g].watch[first + k] = 1;
+    end
+    finish_stream();
+    check_status("end of saturation");
+
+    for (int g = 0; g < 4; g++)
+      for (int a = 0; a < 4; a++)
+        for (int lane = 0; lane < 2; lane++)
+          hit[g][a][lane] = '0;
+
+    for (int k = 0; k < SAT_N; k++)
+      for (int g = 0; g < 4; g++) begin
+        int         p = g / 2;
+        wset_t      w = sat_set(g);
+        bit [127:0] x = sat_sample(k);
+        longint     v [4];
+        v[0] = SAT_ACC[p][k][0];
+        v[1] = SAT_ACC[p][k][1];
+        v[2] = -v[0];
+        v[3] = -v[1];
+        if (!chk[g].got.exists(first + k)) begin
+          log.error($sformatf("saturation: group %0d sample %0d (table row %0d) never left", g, first + k, k));
+          missing++;
+          continue;
+        end
+        for (int a = 0; a < 4; a++) begin
+          int     q = (a + g) % 4;
+          longint acc [2];
+
+          // The table against the arithmetic of section 8.1
+          acc[0] = 0;
+          acc[1] = 0;
+          for (int l = 0; l < 4; l++) begin
+            longint xi = s16(x[32*l+16 +: 16]);
+            longint xq = s16(x[32*l +: 16]);
+            longint wi = s12(w[4*a+l][23:12]);
+            longint wq = s12(w[4*a+l][11:0]);
+            acc[0] += wi * xi - wq * xq;
+            acc[1] += wi * xq + wq * xi;
+          end
+
+          for (int lane = 0; lane < 2; lane++) begin
+            int         sel  = SAT_LANE[q][lane];
+            longint     r    = (acc[lane] + 1024) >>> 11;
+            int         want = SAT_Y[p][k][sel];
+            bit [15:0]  y    = chk[g].got[first + k][32*a + 16*(1 - lane) +: 16];
+            int         bin  = -1;
+            for (int i = 0; i < SAT_N; i++)
+              if (SAT_R[i] == r)
+                bin = i;
+            if (acc[lane] != v[sel] || bin < 0
+                || want != ((r > 32767) ? 32767 : (r < -32767) ? -32767 : int'(r)))
+              log.error($sformatf("bench: saturation table row %0d, group %0d antenna %0d %s: acc %0d r %0d, table %0d and %0d",
+                                  k, g, a, lane ? "Q" : "I", acc[lane], r, v[sel], want));
+            else if (s16(y) != want) begin
+              string text = $sformatf("group %0d antenna %0d %s, acc %0d (r = %0d): got %0d (%04h) expected %0d (%04h)",
+                                      g, a, lane ? "Q" : "I", acc[lane], r, s16(y), y, want, 16'(want));
+              log.error({"saturation: ", text});
+              if (wrong == 0)
+                first_wrong = text;
+              wrong++;
+            end
+            else
+              hit[g][a][lane][bin] = 1;
+            checked++;
+          end
+        end
+      end
+
+    // Every lane of every antenna at every value of the table
+    for (int g = 0; g < 4; g++)
+      for (int a = 0; a < 4; a++)
+        for (int lane = 0; lane < 2; lane++)
+          for (int i = 0; i < SAT_N; i++)
+            if (!hit[g][a][lane][i]) begin
+              log.error($sformatf("saturation: group %0d antenna %0d %s never gave the output of r = %0d",
+                                  g, a, lane ? "Q" : "I", SAT_R[i]));
+              unseen++;
+            end
+    if (wrong > 0)
+      log.error($sformatf("saturation: %0d of %0d lane outputs differ from the table, first %s",
+                          wrong, checked, first_wrong), 1);
+    if (unseen > 0)
+      log.error($sformatf("saturation: %0d of %0d lane and value pairs never seen with the output of the table",
+                          unseen, 4 * 4 * 2 * SAT_N), 1);
+    log.note($sformatf("saturation: %0d lane outputs checked against the table, %0d wrong, %0d samples missing",
+                       checked, wrong, missing));
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2644,9 +2947,59 @@
     end
   endfunction
 
+  // One test of a run
+  task automatic run_test(string name);
+    case (name)
+      "workload":   test_workload();
+      "ramp":       test_ramp();
+      "pattern":    test_pattern();
+      "loadwrite":  test_loadwrite();
+      "slot":       test_slot();
+      "overflow":   test_overflow();
+      "restart":    test_restart();
+      "cfgload":    test_cfgload();
+      "status":     test_status();
+      "cfgheld":    test_cfgheld();
+      "resets":     test_resets();
+      "review2":    test_review2();
+      "short":      test_short_stop();
+      "saturation": test_saturation();
+      default:      log.error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +test=a+b runs tests a and b in sequence, each from its own power_on.
+  // Between them every checker closes the test before and starts its counts
+  // afresh, and the next test draws the stimulus it draws when run alone.
+  // A test that ends in scan mode (resets) must come last.
+  task automatic next_test(string name);
+    if (scan_on)
+      bench_abort($sformatf("test %s follows a test that ends in scan mode", name));
+    for (int g = 0; g < 4; g++) begin
+      chk[g].finish();
+      chk[g].next_test();
+    end
+    $display("NOTE  test %s", name);
+    m.reseed(seed ^ name_hash(name));
+    m.cov_round_tie    = 0;
+    m.cov_saturated    = 0;
+    m.cov_ramp_tie     = 0;
+    m.cov_ramp_samples = 0;
+    m.cov_full_ramps   = 0;
+    m.cov_cut_ramps    = 0;
+    cfg_edge.delete();
+    burst_edges.delete();
+    burst_ids_from  = -1;
+    burst_ids_to    = -1;
+    post_reset_step = 18;
+    src.asap_left   = 0;
+    src.late_jitter = 0;
+  endtask
+
   initial begin : main
     real    sample_cycles;
     longint resume_ps;
+    string  tests [$];
 
     scan_clk      = 0;
     scan_en       = 0;
@@ -2662,6 +3015,14 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    begin
+      int from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          tests.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+    end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2673,7 +3034,7 @@
     resume_ps     = (6 * dfe_period_fs + 8 * longint'(period_ns * 1.0e6)) / 1000;
 
     log = new();
-    m   = new(seed ^ name_hash(test_name));
+    m   = new(seed ^ name_hash(tests[0]));
     src = new(m, log, sample_cycles);
     for (int g = 0; g < 4; g++) begin
       chk[g]       = new(g, m, log, resume_ps);
@@ -2683,30 +3044,19 @@
              test_name, seed, period_ns, dfe_t0_ps[0], dfe_t0_ps[1], dfe_t0_ps[2], dfe_t0_ps[3]);
     period_fs = longint'(period_ns * 1.0e6);
 
-    // Watchdog in simulated time
+    // Watchdog in simulated time, 100 us for each test of the run
     fork
       begin
-        #100000.0;
+        #(100000.0 * tests.size());
         bench_abort("watchdog: run did not finish");
       end
     join_none
 
-    case (test_name)
-      "workload":  test_workload();
-      "ramp":      test_ramp();
-      "pattern":   test_pattern();
-      "loadwrite": test_loadwrite();
-      "slot":      test_slot();
-      "overflow":  test_overflow();
-      "restart":   test_restart();
-      "cfgload":   test_cfgload();
-      "status":    test_status();
-      "cfgheld":   test_cfgheld();
-      "resets":    test_resets();
-      "review2":   test_review2();
-      "short":     test_short_stop();
-      default:     log.error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0)
+        next_test(tests[i]);
+      run_test(tests[i]);
+    end
 
     final_report();
     $finish;
