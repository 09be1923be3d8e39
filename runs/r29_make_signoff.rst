================================================================
r29 make signoff of d931a6c from an empty build: release 1.0
================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_PART_THREADS=4``
in a clean clone of commit d931a6c on an empty build folder, started at
04:19:17 and ended at 08:16:38 (3 h 57 min) with:

.. code-block:: text

   signoff: every step passed

It ran as one command, without a stop or a resume. The design's and the
flow's files of d931a6c equal those of 779b16b; the commits between them
change documents, runs/ and signoff/pending (its views-check row
removed). The partition was built to GDS by 05:15 and its sign-off ran beside
the top's build until 06:05; the top was built by 07:01 and signed off by
07:30. The views, every own check with its fault target, and the clock
tree report followed.

Beside it, from the same clone and build, each into a folder of its own:

- ``signoff run signoff/bf_partition.toml --release -j 4`` once the
  partition's ``--record`` run had ended (06:06 to 06:35);
- ``signoff run signoff/bf_top.toml --release -j 5`` once the top's
  ``--record`` run had ended (07:30 to 07:55);
- ``make THREADS=4 views-check`` and ``make THREADS=4 views-check-fault``
  once the views were written (07:56 to 08:05);
- ``make layout-image`` after the end, which drew runs/bf_top_route.png.

runs/signoff.csv is the one the two ``--record`` runs wrote, from the
layouts they judged, which are the layouts of this build. Each release
run then compared its figures with that file:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s        (bf_partition, --release)
   PASS  record       16 of 16 items passed, 0 s        (bf_top, --release)

2 Flow
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Synthesis
     - 25,583 cells
     - 6,333 cells
   * - Global route
     - overflow 0 (30.3% of resources used)
     - overflow 0 (10.2% used)
   * - Detailed route
     - 0 violations, 20 min
     - 0 violations, 26 min
   * - Port buffers
     - 70
     - 31
   * - First ECO round
     - 81 setup swaps, 2 slew swaps
     - 26 setup and 26 hold swaps, hold cells at 3 endpoints, two trims
       of scan_clk pins and two of SRAM pair gates
   * - Second ECO round
     - nothing to do
     - 32 hold swaps, hold cells at 2 endpoints
   * - Flow's final report at SS
     - setup +3.9 ps; hold +2.1 ps FF (scan_clk_fe)
     - setup +6.2 ps; hold +4.3 ps FF, +4.8 ps SS

.. code-block:: text

   [INFO FLW-0068] Skew terms: inside a partition 43.4 ps (budget 40), partition pins 19.7 ps (15),
     top leaves 466.2 to 547.6 ps, 81.4 ps (25), SRAM clock pins 35.9 ps ahead of the top's mean (40),
     domain 81.4 ps (100).
   [INFO FLW-0071] ECO: partition 0 scan_clk pin 23.2 ps from its core_clk pin, 23.2 ps with 0 buffers ahead of it.
   [INFO FLW-0071] ECO: partition 1 scan_clk pin -10.6 ps from its core_clk pin, 8.4 ps with 1 buffers ahead of it.
   [INFO FLW-0071] ECO: partition 3 scan_clk pin -16.0 ps from its core_clk pin, 2.5 ps with 1 buffers ahead of it.
   [INFO FLW-0072] ECO: u_gate_sram0, 172 registers -27.7 ps from the top's mean, -1.1 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram3, 172 registers -22.3 ps from the top's mean, 0.2 ps with 1 buffers ahead of its gate.

Partition 0's ``scan_clk`` pin trails its ``core_clk`` pin by 23.2 ps at
the ECO and by 23.1 ps in the clock tree report, inside the partition's
25 ps window. The ECO trims only a leading pin, so it added nothing there.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS bf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults       (--release)
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                             (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, functional mode
     - +3.9 ps
     - +6.2 ps
   * - Setup at SS, shift mode
     - +464.9 ps
     - +780.1 ps
   * - Hold at FF, functional, shift
     - +4.1, +2.1 ps
     - +4.3, +4.3 ps
   * - Hold at SS, functional, shift
     - +19.4, +15.9 ps
     - +4.8, +4.8 ps
   * - Static IR drop
     - 0.31%
     - 0.98%
   * - Power
     - 13.15 mW
     - 79.70 mW
   * - Cells synthesized, placed
     - 25,583, 28,527
     - 6,333, 8,688
   * - Utilization, routed
     - 67.9%
     - 70.4%
   * - Lines, branches covered
     - 99.1%, 99.2%
     - 99.5%, 99.6%
   * - Mutants caught (control)
     - 29 of 30 (19 of 20)
     - 27 of 30 (18 of 20)

The survivors are the ones listed in the README: partition 1 and 107,
top 4, 12, 21, 97 and 106, with the same lines and changes as in r28.

4 Own checks
============

.. code-block:: text

   check-cells      partition 99.2% gated, 4.5% SLVT; top 89.3%, 2.2%; whole block 98.3%, 4.3%
   check-channels   8.064, 8.016, 7.968 um
   check-clocks     core_clk insertion ss 529.2, ff 297.0, tt 372.2 ps (limit 600)
                    core_clk skew ss 85.0, ff 50.8, tt 53.2 ps (limit 100); at ss earliest
                      beat_data[100]_reg/CLK 444.1, latest u_cfg_decoder.pair_q[14]_reg/CLK 529.2
                    inside each partition ss 41.3 to 41.5 ps (limit 80)
                    partition core_clk pins ss 14.5, ff 21.0, tt 18.4 ps (limit 25)
                    dfe_clk insertion 325.8 ps, skew 9.1 ps at ss (limits 350, 80)
   flat-timing      func: setup +3.9 ps (SS); hold +4.8 (SS), +4.1 (FF), +8.8 (TT);
                    regional gate enables +340.4 ps at SS
                    shift: setup +383.9 ps (SS); hold +4.8 (SS), +4.1 (FF), +8.8 (TT)
   scan-shift-sim   18 chains at the top, 4 in the partition, every bit out as shifted in
   reset-sim        every control output known after reset, both levels
   views-check      GDS, LEF and the twelve SDC files pass; all ten Liberty arcs
                    within 2.4 ps of flat timing at every corner
   views-check-fault  fails on each of its four damaged views, as it must

Every own check's fault target failed on its damaged input, as it must.
The partitions' core_clk pins read 21.0 ps apart at FF, against 15.2 ps
in r28, inside the 25 ps limit.

5 Clock tree report
===================

An excerpt of ``make clock-tree-report`` (both levels' final netlists and
SPEF timed flat), nominal latest rising arrivals in ps:

.. code-block:: text

   Functional mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_gate_part0.u_icg/CLK       core_clk       83.4     59.1     46.0
   u_gate_sram0.u_icg/CLK       core_clk      236.2    171.9    135.3
   u_gate_sram1.u_icg/CLK       core_clk      291.4    212.8    167.8
   u_gate_cfg.u_icg/CLK         core_clk      232.9    169.4    133.4
   u_part0/core_clk             core_clk      245.2    178.0    141.7
   u_part0/dfe_clk              dfe_clk0       34.3     23.7     18.8
   u_part3/core_clk             core_clk      250.0    184.8    148.8
   Shift mode, latest rising arrival
   u_part0/core_clk             scan_clk      389.7    280.9    220.7
   u_part0/scan_clk             scan_clk      412.8    297.5    233.1
   u_part2/core_clk             scan_clk      380.0    269.4    206.8
   u_part2/scan_clk             scan_clk      374.7    267.9    208.0
   Clock          Corner   Sinks      Min  Insertion    Skew  Earliest, latest
   core_clk       ss       21721    444.1      529.2    85.0  beat_data[100]_reg/CLK, u_cfg_decoder.pair_q[14]_reg/CLK
   core_clk       tt       21721    319.0      372.2    53.2  u_part2/g_mac[0].u_cmac.cb_i[6]_reg/CLK, u_store0.wl_data[42]_reg/CLK
   core_clk       ff       21721    246.2      297.0    50.8  u_store3.u_sram_b.u_macro/clk, u_part3/u_fifo.entry[6][49]_reg/CLK
   dfe_clk0       ss         104    316.7      325.8     9.1  u_part0/fe_data[34]_reg/CLK, u_part0/fe_data[38]_reg/CLK
   core_clk@sram  ss           8    450.4      459.9     9.5  u_store3.u_sram_b.u_macro/clk, u_store1.u_sram_a.u_macro/clk
   scan_clk       ss       22137    588.7      746.2   157.6  beat_data[100]_reg/CLK, u_part0/fe_data[38]_reg/CLK

6 Against the runs before
=========================

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 partition, r28 top
     - r29
   * - Partition setup, hold FF (both modes)
     - +4.5, +3.6 ps
     - +3.9, +2.1 ps
   * - Top setup, hold FF
     - +6.0, +4.2 ps
     - +6.2, +4.3 ps
   * - core_clk domain skew SS, FF, TT
     - 86.9, 56.9, 61.5 ps
     - 85.0, 50.8, 53.2 ps
   * - Partition core_clk pins SS, FF, TT
     - 5.5, 15.2, 11.6 ps
     - 14.5, 21.0, 18.4 ps
   * - Partition 0 scan_clk pin after its core_clk pin, SS
     - 20.8 ps
     - 23.1 ps
   * - core_clk insertion SS
     - 523.1 ps
     - 529.2 ps
   * - Cells placed, partition and top
     - 28,534; 8,554
     - 28,527; 8,688

The clean run does not repeat r27's partition: its first ECO round made
81 setup swaps against r27's 37, and 7 fewer cells were placed. Every
target is met; the partition pins at FF and partition 0's scan pin at SS
have less margin than in r28.

7 Not checked
=============

- ``signoff run`` drew 36 of the partition's 80 DRC windows and 106 of the
  top's 528; the others were not run.
- The flow's own checks read the SRAM's typical view at every corner, so
  the SRAM clock pin figures are estimates.
- The partition's and top's final databases were not compared with r27's
  and r28's beyond the figures above.
