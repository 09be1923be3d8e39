=========================
r21 Release 1.0 sign-off
=========================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 7c1806f, in
r19's clone and build folder after r19's checks had ended, then
``signoff run --release`` at both levels from the same checkout and build,
each into a folder of its own. Between r19's commit and 7c1806f the stages'
inputs changed only in synthesis: the lint changes to the RTL and the
netlist kept when it comes out the same. Both levels' synthesis ran again,
wrote ``1_synth.v unchanged``, and every later stage was up to date, so the
layout is r19's. The run then signed off the partition (4 jobs), the top
(8 jobs), built the hand-off views, ran every own check with its fault
target and wrote the clock tree report.

A clean ``make signoff`` of 83bd3fe (r20) had stopped in the top's tree
stage, so the release is built on r19's layout; see section 4.

The clock tree report was first written in the same build with
``make clock-tree-report CHECKS_DIR=build/checks_pre`` while the sign-off
ran, for the integration notes; the run's own report is compared with it
below.

2 Results
=========

.. code-block:: text

   Partition sign-off          SIGNOFF PASS, 26 checks passed: setup +6.5 ps
                               (SS), hold +4.8 ps (FF), IR drop 0.33%,
                               13.12 mW; mutants 29 of 30 with its own bench
   Partition, --release        SIGNOFF PASS (release), 27 checks passed with
                               the record; mutants 28 of 30, since an extra
                               bench does not count at a release
   Top sign-off                SIGNOFF PASS, 28 checks passed: setup
                               +17.0 ps (SS), hold +4.1 ps (FF), IR drop
                               0.97%, 79.52 mW; mutants 27 of 30
   Top, --release              SIGNOFF PASS (release), 29 checks passed with
                               the record and the levels check
   Views                       both levels, written by make signoff
   check-cells                 partition 99.2% gated, 4.5% SLVT; top 89.3%,
                               2.1%; whole block 98.3%, 4.3%
   check-channels              8.064, 8.016, 7.968 um
   check-clocks                PASS: core_clk skew 98.8 ps (SS), 67.3 (FF),
                               79.4 (TT), 21,721 sinks; insertion 518.7 ps;
                               inside each partition 40.6 ps; partition pins
                               8.0 ps apart; dfe_clk 299.2 ps, 10.2 ps
   flat-timing                 PASS in both modes at SS, FF and TT: func
                               setup +7.5 ps, hold +4.1 ps (FF); shift
                               setup +363.7 ps, hold +6.1 ps (SS); regional
                               gate enables +321.9 ps at SS

The figures of the sign-off runs and of check-clocks and flat timing equal
r19's, as the layout is the same. check-clocks now counts 21,721 sinks
(21,729 in r19, where each SRAM clock pin was counted twice).

3 Views
=======

``make views-check`` (run after make signoff, in the same build, 3 threads)
reads every view back: GDS, LEF and the twelve SDC files pass; 6 of the 10
Liberty arcs of two placed tops differ from flat timing by more than the
project's 10 ps at every corner, most at SS:

.. code-block:: text

   FAIL arc_s_axis_tready   core_clk setup 88.6 ps view, 88.6 flat (-0.0);
                            hold 796.3 view, 691.7 flat (+104.6)
   FAIL arc_scan_out[2]     core_clk setup 121.3 ps view, 71.0 flat (+50.3);
                            hold 775.8 view, 796.0 flat (-20.2)
   FAIL arc_scan_in[5]      dfe_clk0 setup 3702.1 ps view, 3662.7 flat (+39.4);
                            hold 181.1 view, 218.0 flat (-37.0)

The top's view holds one clock-to-output value for setup and hold, so its
output hold is optimistic; the cause at ``scan_in[5]`` is read in the
integration notes, section 2.3. ``make views-check-fault`` failed on each
of its four damaged views, as it must. The row stands in signoff/pending.

5 Clock tree report
===================

``make clock-tree-report`` ended make signoff; its figures equal those of
the earlier report in the same build, which the integration notes give in
full (section 3.2). An excerpt, nominal latest rising arrivals in ps:

.. code-block:: text

   Functional mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_gate_part0.u_icg/CLK       core_clk       89.4     63.1     48.7
   u_gate_sram0.u_icg/CLK       core_clk      213.0    154.5    121.5
   u_gate_sram1.u_icg/CLK       core_clk      273.2    199.2    156.9
   u_gate_cfg.u_icg/CLK         core_clk      239.3    173.9    136.9
   u_part0/core_clk             core_clk      249.5    183.6    147.0
   u_part0/dfe_clk              dfe_clk0       28.3     19.2     14.8
   u_part3/core_clk             core_clk      241.5    176.4    139.9
   Shift mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_part0/core_clk             scan_clk      385.7    281.1    222.3
   u_part3/core_clk             scan_clk      377.7    273.9    215.3
   u_part3/scan_clk             scan_clk      345.7    251.5    198.2
   Clock          Corner   Sinks      Min  Insertion    Skew  Earliest, latest
   core_clk       ss       21721    419.9      518.7    98.8  u_store3.u_sram_b.u_macro/clk, hold_data[118]_reg/CLK
   core_clk       ff       21721    226.8      294.2    67.3  u_store3.u_sram_b.u_macro/clk, hold_data[118]_reg/CLK
   dfe_clk0       ss         104    289.1      299.2    10.2  u_part0/u_fifo.u_write_pointer_sync.stage[1]_reg/CLK, u_part0/fe_data[38]_reg/CLK
   core_clk@sram  ss           8    419.9      465.4    45.6  u_store3.u_sram_b.u_macro/clk, u_store1.u_sram_a.u_macro/clk
   scan_clk       ss       22137    556.0      702.4   146.4  u_store3.u_sram_b.u_macro/clk, u_part0/fe_data[38]_reg/CLK

make signoff ended with ``signoff: every step passed``.

6 Not reproduced
================

The release's layout comes from r19's build. A clean build of the release
scripts (r20) stopped in the top's tree stage; the change that lets the
legalizer through there (0bd3a86) came after the release and has been run
on r20's placement through global route only. The release is therefore
not signed off.
