==================================================================
r28 the top of commit 779b16b on r27's partition
==================================================================

1 Run
=====

In r27's clone and build, the clone was brought to commit 779b16b, which
fixes the scan restitch (design review C12). That change is an input of
both levels' placement and clock tree stages, so a plain ``make signoff``
would have rebuilt the partition from global placement as well, about
an hour and a half more. Instead the steps of ``make signoff`` were run one by one from
00:55 at 10 threads, each as ``make -o build/bf_partition/3_1_place_gp.odb
-o build/bf_partition/4_1_cts.odb THREADS=10 SIGNOFF_FLAGS=--record STEP``,
which keeps r27's partition (built on f1b07bc with the old restitch) and
rebuilds the top from its global placement on:

.. code-block:: text

   gds-top signoff-top views check-cells check-cells-fault check-channels
   check-channels-fault check-clocks check-clocks-fault flat-timing
   flat-timing-fault scan-shift-sim scan-shift-fault reset-sim reset-sim-fault
   clock-tree-report clock-tree-report-fault

The partition's sign-off runs are r27's, on the same partition layout
(SIGNOFF PASS 27, release 28), and the top's sign-off reads them.
``signoff run --release`` for the top, ``make views-check`` and
``make views-check-fault`` ran from the same build beside the own checks.

So r28 is not one build of one commit from an empty folder: the
partition ran on f1b07bc, whose restitch differs from 779b16b's, and the
top on 779b16b. The partition's final netlist passed equivalence and
every gate simulation in r27, so the old restitch did not fault it.

Between f1b07bc and 779b16b only ``flow/scan_stitch.tcl`` changes among
the flow's files, and it is read by two of the partition's stages. Both
were run again afterwards with 779b16b's script on r27's own inputs at 10
threads (``global_place.tcl`` on ``2_floorplan.odb``, ``cts.tcl`` on
``3_place.odb``), and a dump of every instance's master, location and
connections, and every port's net, was identical to r27's databases at
both stages. The later stages were not run again.

2 Results
=========

After the clock tree, chain 1 ends on ``beat_data[121]_reg`` again, and
``scan_out[1]`` moved to it while ``wire2377`` and ``load_slew2376`` kept
``hold_data[121]_reg``'s output for ``_6544_``:

.. code-block:: text

   4_1_cts   _6544_/A: net2376 <- load_slew2376 <- scan_source_scan_out_1_ <- wire2377 <- wire2378 <- wire2379 <- hold_data[121]_reg

.. code-block:: text

   [INFO FLW-0025] ECO: 32 port buffers added.
   [INFO FLW-0071] ECO: partition 3 scan_clk pin -23.3 ps from its core_clk pin, 1.3 ps with 1 buffers ahead of it.
   [INFO FLW-0072] ECO: u_gate_sram0, 172 registers -37.4 ps from the top's mean, 7.7 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram3, 172 registers -30.0 ps from the top's mean, 0.7 ps with 1 buffers ahead of its gate.
   [INFO FLW-0021] ECO: 13 setup and 34 hold threshold swaps, 0 setup misses left.        (first round)
   [INFO FLW-0021] ECO: 0 setup and 8 hold threshold swaps, 0 setup misses left.         (second round)
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed
   PASS core_clk_skew              ss 86.9, ff 56.9, tt 61.5 ps, limit 100 ps; at ss earliest
        u_store1.u_sram_b.u_macro/clk 436.3, latest u_store0.wl_data[21]_reg/CLK 523.1
   PASS core_clk_pins              ss 5.5, ff 15.2, tt 11.6 ps between the four partition pins, limit 25 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (r27)
     - Top (r28)
   * - Setup at SS, functional mode
     - +4.5 ps
     - +6.0 ps
   * - Setup at SS, shift mode
     - +456.1 ps
     - +761.5 ps
   * - Hold at FF, both modes
     - +3.6 ps
     - +4.2 ps
   * - Hold at SS, both modes
     - +17.1 ps
     - +4.2 ps
   * - Static IR drop
     - 0.31%
     - 0.98%
   * - Power
     - 13.16 mW
     - 79.72 mW
   * - Cells synthesized, placed
     - 25,583, 28,534
     - 6,333, 8,554
   * - Mutants caught (control)
     - 29 of 30 (19 of 20)
     - 27 of 30 (18 of 20)
   * - core_clk skew at SS, FF, TT
     - 38.2, 25.8, 28.6 ps
     - 86.9, 56.9, 61.5 ps (domain)
   * - core_clk insertion at SS
     -
     - 523.1 ps
   * - dfe_clk insertion, skew at SS
     - 302.0, 11.0 ps
     - 303.7, 11.0 ps

The second ECO round lifted the top's hold at FF from what routing the
first round's cells left to +4.2 ps at sign-off (+0.05 ps in r25). The
domain's skew is 13 ps wider than r25's: the earliest sink is an SRAM
clock pin of pair 1, which the ECO did not trim (-2.8 ps, inside its 8 ps
tolerance), and the latest a register of store 0 behind the trimmed gate
of pair 0 (+7.7 ps from the top's mean after its buffer).

3 Release runs and own checks
=============================

``signoff run --release`` ran for the top from the same clone and build
into a folder of its own, after the top's ``--record`` run; the
partition's is r27's:

.. code-block:: text

   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (r27)
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   check-cells      partition 99.2% gated, 4.5% SLVT; top 89.3%, 2.0%; whole block 98.3%, 4.4%
   check-channels   8.064, 8.016, 7.968 um
   check-clocks     domain 86.9 ps SS, 56.9 FF, 61.5 TT; inside each partition 38.2 ps SS;
                    partition pins 5.5, 15.2, 11.6 ps; insertion 523.1 ps SS; dfe_clk 303.7, 11.0 ps
   flat-timing      PASS in both modes at SS, FF and TT: func setup +4.5 ps (SS),
                    hold +3.6 ps (FF, inside partition 3), +4.2 ps (SS); shift setup
                    +368.8 ps; regional gate enables +337.4 ps at SS
   scan-shift-sim   18 chains at the top, 4 in the partition, every bit out as shifted in
   reset-sim        every control output 0 or 1 at every edge, both levels
   views-check      GDS, LEF and the twelve SDC files pass; all ten Liberty arcs
                    within 2.4 ps at every corner (scan_out[2] +1.1 ps)
   views-check-fault  fails on each of its four damaged views, as it must

Every own check's fault target failed on its damaged input, as it must.
``make views-check`` and its fault target are not steps of make signoff
and ran from the same build after the views were written.

4 Clock tree report
===================

An excerpt of the clock tree report of r28's final layout
(``make clock-tree-report``, both levels' final netlists and SPEF timed
flat), nominal latest rising arrivals in ps:

.. code-block:: text

   Functional mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_gate_part0.u_icg/CLK       core_clk       83.0     58.6     45.6
   u_gate_sram0.u_icg/CLK       core_clk      247.0    176.1    136.5
   u_gate_sram3.u_icg/CLK       core_clk      239.2    172.0    134.2
   u_gate_cfg.u_icg/CLK         core_clk      234.8    170.7    134.7
   u_part0/core_clk             core_clk      237.6    172.7    137.6
   u_part0/dfe_clk              dfe_clk0       25.8     17.6     13.8
   u_part3/core_clk             core_clk      242.9    178.8    143.1
   Shift mode, latest rising arrival
   u_part0/core_clk             scan_clk      386.4    278.2    218.2
   u_part0/scan_clk             scan_clk      407.2    293.0    229.1
   u_part3/core_clk             scan_clk      391.7    284.2    223.7
   u_part3/scan_clk             scan_clk      396.1    290.3    230.1
   Clock          Corner   Sinks      Min  Insertion    Skew  Earliest, latest
   core_clk       ss       21721    436.3      523.1    86.9  u_store1.u_sram_b.u_macro/clk, u_store0.wl_data[21]_reg/CLK
   core_clk       tt       21721    312.0      373.5    61.5  u_store1.u_sram_b.u_macro/clk, u_dfe_reset_sync0.stage[0]_reg/CLK
   core_clk       ff       21721    241.3      298.2    56.9  u_store3.u_sram_b.u_macro/clk, u_dfe_reset_sync0.stage[0]_reg/CLK
   dfe_clk0       ss         104    292.7      303.7    11.0  u_part0/u_fifo.u_write_pointer_sync.stage[1]_reg/CLK, u_part0/fe_data[38]_reg/CLK
   core_clk@sram  ss           8    436.3      470.5    34.2  u_store1.u_sram_b.u_macro/clk, u_store0.u_sram_a.u_macro/clk
   scan_clk       ss       22137    585.1      729.5   144.4  u_store1.u_sram_b.u_macro/clk, u_part0/fe_data[38]_reg/CLK

Partition 0's ``scan_clk`` pin is the latest against its ``core_clk`` pin,
20.8 ps after it at SS, inside the partition's 25 ps window; the ECO trims
only a leading pin. The steps ran from 00:55 to 03:33 and ended with
"r28: every step passed"; the top's release run took from 02:29 to 03:17
at 6 threads beside them.
