==================
Mataranka-BF runs
==================

1 Run table
===========

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty on ``core_clk``, hold
at FF with 10 ps, ideal clocks before the clock tree and propagated after it.
Routing columns stay empty until a level is routed. Flow runs used 8
threads unless their record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 9 9 9 8 7 16

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - partition
     - RTL of f08e9ed
     - synthesis
     -
     -
     -
     -
     -
     - 24,437 cells (N_MAC 2)
   * - r02
     - partition
     - RTL of f08e9ed
     - global placement
     - -224.4
     - -20,007.8
     - 2.0
     -
     -
     - 28,361 cells, 67%
   * - r03
     - partition
     - 3e26d80
     - detailed placement
     - -4.6
     - -12.3
     - 2.0
     -
     -
     - 25,917 cells, 4,083 um2, 63%
   * - r04
     - top
     - 3e26d80
     - detailed placement
     - 2.1
     - 0.0
     - -13.9
     -
     -
     - 7,538 cells, 34,437 um2, 76%
   * - r05
     - partition
     - RTL of 3e26d80
     - clock tree, repair
     -
     -
     - -52 before repair
     -
     -
     - 728 hold buffers, 67%
   * - r06
     - partition
     - 62b170a
     - global route
     - -0.8
     - -0.8
     - 6.0
     - 2,578, then 0
     -
     - 67%
   * - r07
     - partition
     - 62b170a
     - detailed route, ECO
     - 2.0
     - 0.0
     - 2.7
     - 0
     - 0
     - 4,383 um2, 67%
   * - r08
     - partition
     - 39e4890, ECO of 7fa1134
     - GDS, views
     - 1.5
     - 0.0
     - 3.7
     - 0
     - 0
     - 73.008 x 93.960 um
   * - r09
     - top
     - 2e9f92c
     - clock tree; global route stopped
     - -21.9
     - -28.2
     - -6.5
     - 25,213
     -
     - 10,777 cells, 76%
   * - r10
     - partition
     - 2e9f92c
     - sign-off
     - pass
     -
     - pass
     -
     - clean
     - OPEN, 1 listed miss
   * - r11
     - top
     - 4b6c372 and pins_top.tcl
     - global route stopped
     -
     -
     - -234 before repair
     - 17,479
     -
     - 320.544 x 156.600 um
   * - r12
     - top
     - be8a61f
     - global route, repair; stopped before detailed routing
     - -1,143.2 on global-route parasitics
     - -45,578.3
     - -360.5
     - 0
     -
     - 320.544 x 159.840 um, 536 hold buffers after the tree
   * - r13
     - top
     - 31e4283 to 4ef7ddf
     - GDS, after the ECO
     - +9.4
     - 0.0
     - +2.2 (core_clk), +0.6 (scan_clk)
     - 145 after five iterations
     - 0
     - 320.544 x 159.840 um, 484 hold buffers after the tree
   * - r14
     - both
     - 44645dd
     - bench and mutants
     -
     -
     -
     -
     -
     - 10 surviving mutants listed
   * - r15
     - both
     - 44645dd, ff91079
     - sign-off
     - pass; top +9.4
     -
     - partition pass; top listed misses
     -
     - clean
     - partition PASS; top OPEN
   * - r16
     - both
     - 6ba6a41
     - make signoff from a clean clone; stopped in the top's ECO
     - partition +3.0
     -
     - partition +2.1
     -
     -
     - partition sign-off FAIL (slew at FF)
   * - r17
     - both
     - 18c4b69 to ea43b6b
     - partition ECO; top from synthesis to GDS; sign-off
     - partition +2.9; top +19.3
     - 0.0
     - partition +3.8; top +2.6
     - 256
     - 0
     - partition PASS; top PASS
   * - r18
     - both
     - 5af2da7, 2853b8b
     - make signoff from a clean clone; top's final stage and sign-off finished by hand
     - partition +7.5; top +7.3
     - 0.0
     - partition +3.8; top +4.4
     - partition 0; top 119
     - 0
     - partition PASS; top PASS
   * - r19
     - both
     - 2bd7376, 5541f85
     - make signoff from a clean clone; top's sign-off and own checks finished from the same build after a stamp mismatch; check-clocks and flat timing pass
     - partition +6.5; top +17.0
     - 0.0
     - partition +4.8; top +4.1
     - partition 0; top 0
     - 0
     - partition PASS; top PASS
   * - r20
     - both
     - 83bd3fe
     - make signoff from a clean clone; partition to GDS, top stopped in its tree stage (DPL-0017 in the clock_root fence)
     -
     -
     -
     - partition 0
     -
     - not run
   * - r21
     - both
     - 7c1806f
     - make signoff on r19's build (every stage after synthesis up to date), views, own checks, clock tree report; signoff --release at both levels
     - partition +6.5; top +17.0
     - 0.0
     - partition +4.8; top +4.1
     - partition 0; top 0
     - 0
     - partition PASS; top PASS; release PASS at both
   * - r22
     - top
     - 0bd3a86
     - tree to final database on r20's placement and partition, by hand; check-clocks after the port buffer fix
     - +30.1
     - 0.0
     - +4.3
     - 0
     - 0
     - domain skew 112.7 ps at SS (FAIL)
   * - r23
     - both
     - e6a2681
     - make signoff from a clean clone; partition to GDS, stopped with the top in global routing (tree estimate of the domain 100.3 ps)
     -
     -
     -
     -
     -
     - not run
   * - r24
     - both
     - bc7c1b9
     - make signoff from a clean clone, stopped in the partition's detailed route for the regional gate trim
     -
     -
     -
     -
     -
     - not run
   * - r25
     - both
     - 104394c, e16886a
     - make signoff from a clean clone, resumed on e16886a from the partition's port buffer stage (DRT-1231); signoff --release at both levels
     - partition +4.8; top +11.5
     - 0.0
     - partition +3.2; top +0.05
     - partition 0; top 0
     - 0
     - partition PASS; top PASS; release PASS at both; domain skew 73.8 ps
   * - r26
     - both
     - 9fe2334, f1b07bc
     - probes on r25's routed databases: port buffers beside far outputs, hold cells within the margin, a second ECO round (top); final stage, no sign-off
     - partition +3.6; top +10.3
     - 0.0
     - partition +3.8; top +4.3 (-1.7 after the first round alone)
     - partition 0; top 0
     - 0
     - top views-check: every arc within 2 ps
   * - r27
     - both
     - f1b07bc
     - make signoff from a clean clone on an empty build; stopped in its own checks after the top's sign-off failed
     - partition +4.5; top +7.3
     - 0.0
     - partition +3.6; top +4.2
     - partition 0; top 0
     - 0
     - partition PASS, release PASS; top FAIL (gatesim, equiv, rtl, power, ir): the scan restitch moved logic off u_cfg_decoder.pair_q[93]
   * - r28
     - top
     - 779b16b (partition of r27)
     - the steps of make signoff one by one, the top rebuilt from global placement on r27's partition; signoff --release for the top
     - top +6.0
     - 0.0
     - top +4.2
     - 0
     - 0
     - top PASS, release PASS; domain skew 86.9 ps; views-check every arc within 2.4 ps
   * - r29
     - both
     - d931a6c
     - make signoff from a clean clone on an empty build, every step to "signoff: every step passed"; signoff --release at both levels; views-check
     - partition +3.9; top +6.2
     - 0.0
     - partition +2.1; top +4.3
     - partition 0; top 0
     - 0
     - partition PASS, top PASS, release PASS at both; domain skew 85.0 ps; views-check every arc within 2.4 ps
   * - r30
     - both
     - d931a6c (flow files), r29's inputs
     - each stage of both levels run again on r29's input database of that stage, at 10 threads, and compared with r29's result as DEF
     -
     -
     -
     -
     -
     - every stage repeats r29 but the partition floorplan, whose fence order followed handle addresses
   * - r31
     - both
     - 3a3af55
     - two clean builds side by side: A make signoff with --record, B to GDS and views; compare-builds A against B; signoff --release on B
     - partition +10.9; top +1.4
     - 0.0
     - partition +4.2; top +1.5
     - partition 0; top 0
     - 0
     - partition PASS, top PASS (A, --record); release PASS at both levels on B with record 16 of 16; every stage of A and B equal; domain skew 84.8 ps; views-check every arc within 4.4 ps
   * - r32
     - partition
     - 5657be0 and later, on r31's build A
     - ECO 1: patch predicted from the synthesized netlists, edit stage, routing of the touched nets by three methods
     -
     -
     -
     -
     - open
     - 94 cells added and 4 removed as predicted; routing not closed: on the database 14,603 nets reworked and 53 new nets unrouted; held routing left violations against held nets after each round
   * - r33
     - partition
     - 785f5cd (RTL, outline), 4424220
     - detailed route, stopped
     - -76.6
     - -1,593.8
     - -36.7
     - 0
     - 604
     - 29,509 cells synthesized, 62.05% at the floorplan; detailed route not converged after 30 iterations
   * - r34
     - partition
     - 1cfc604
     - sign-off, SIGNOFF OPEN (outline goal)
     - +17.0
     - 0.0
     - +1.8
     - 0
     - 0
     - 29,509 cells synthesized, 68.0% routed, no front-end region
   * - r34
     - top
     - 1cfc604
     - sign-off, SIGNOFF OPEN (outline goal)
     - +9.0
     - 0.0
     - +4.1
     - 0
     - 0
     - 6,386 cells synthesized, 355.104 x 170.640 um
   * - r35
     - partition
     - 7b3dc89
     - sign-off with the release bars, SIGNOFF PASS
     - +17.0
     - 0.0
     - +1.8
     - 0
     - 0
     - r34's layout, rebuilt clean with equal stage sums
   * - r35
     - top
     - 7b3dc89
     - sign-off with the release bars, SIGNOFF PASS
     - +9.0
     - 0.0
     - +4.1
     - 0
     - 0
     - r34's layout, rebuilt clean; Liberty views differ in order only
   * - r36
     - partition
     - 5c49e81
     - sign-off with the release bars, SIGNOFF PASS
     - +17.0
     - 0.0
     - +1.8
     - 0
     - 0
     - r34's layout, rebuilt clean from 10ead19 with equal stage sums
   * - r36
     - top
     - 5c49e81
     - sign-off with the release bars, SIGNOFF PASS
     - +9.0
     - 0.0
     - +4.1
     - 0
     - 0
     - r34's layout, rebuilt clean from 10ead19; Liberty views differ in text

2 Records
=========

.. toctree::

   r01_synthesis_counts
   r02_partition_first_placement
   r03_partition_placement
   r04_top_placement
   r05_partition_clock_tree
   r06_partition_global_route
   r07_partition_route
   r08_partition_final
   r09_top_clock_tree
   r10_partition_signoff
   r11_top_global_route
   r12_top_route
   r13_top_route
   r14_mutants
   r15_signoff
   r16_make_signoff
   r17_rebuild
   r18_make_signoff
   r19_make_signoff
   r20_make_signoff
   r21_release
   r22_top_on_r20
   r23_make_signoff
   r24_make_signoff
   r25_make_signoff
   r26_eco_probe
   r27_make_signoff
   r28_top_on_r27
   r29_make_signoff
   r30_stage_repeat
   r31_release
   r32_eco1
   r33_release11
   r34_release11_layout
   r35_release11
   r36_release12
