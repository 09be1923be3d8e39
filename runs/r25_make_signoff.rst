===================================================
r25 make signoff of the release candidate
===================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 104394c
on an empty build folder, started at 16:38 at 8 threads. The partition's
port buffer stage stopped after its detailed route (61 minutes in):

.. code-block:: text

   [ERROR DRT-1231] Pin result\[43\]_reg/SE does not have access point
   Error: port_buffers.tcl, 66 DRT-1231
   flow: bf_partition 5_3_ports failed

``result[43]_reg`` lies 26 um from the port buffer being routed in, on a
net the ECO did not touch. The ECO routing of both levels now takes the
wires off such a pin's net and routes again, up to three times (commit
e16886a, FLW-0073). The clone was brought to e16886a, which changes only
the inputs of the stage that failed, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_PART_THREADS=3`` was run again
in the same build at 17:30, so that it resumed from the partition's port
buffer stage, on the partition routed by the first start. The run is
therefore not a build of one commit from an empty folder: the partition's
stages up to its detailed route ran on 104394c at 8 threads, whose inputs
to those stages equal e16886a's, and every later stage of both levels ran
on e16886a at 12 threads.

.. code-block:: text

   [ERROR DRT-1231] Pin result\[43\]_reg/SE does not have access point
   [WARNING FLW-0073] ECO route: result[43]_reg/SE had no access point, its net net3191 is routed again.

2 Results
=========

Both levels were built to GDS. The partition's port buffer stage routed
clean after the retry (10,199 violations at the retry's first pass, none
after its last). The top's tree stage estimated the domain at 103.8 ps; its
ECO then trimmed three pins:

.. code-block:: text

   [INFO FLW-0068] Skew terms: inside a partition 41.0 ps (budget 40), partition pins 20.0 ps (15),
     top leaves 474.7 to 527.3 ps, 52.7 ps (25), SRAM clock pins 41.7 ps ahead of the top's mean (40),
     domain 103.8 ps (100).
   [INFO FLW-0071] ECO: partition 3 scan_clk pin -29.8 ps from its core_clk pin, -3.3 ps with 1 buffers ahead of it.
   [INFO FLW-0072] ECO: u_gate_sram0, 172 registers -40.5 ps from the top's mean, 4.3 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram3, 172 registers -40.2 ps from the top's mean, -5.0 ps with 1 buffers ahead of its gate.
   [INFO FLW-0021] ECO: 9 setup and 51 hold threshold swaps, 0 setup misses left.
   SIGNOFF PASS bf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS core_clk_skew   ss 73.8, ff 51.7, tt 54.4 ps, limit 100 ps; at ss earliest
        u_store3.u_sram_b.u_macro/clk 437.5, latest u_store3.wr_req_reg/CLK 511.3

The top's detailed route ended with no violation after 1,301 s at 12
threads. check-clocks above was first run from the same build into a
folder of its own while the make run went on with its views; the make
run's own check-clocks read the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, functional mode
     - +4.8 ps
     - +11.5 ps
   * - Setup at SS, shift mode
     - +464.1 ps
     - +756.2 ps
   * - Hold at FF, both modes
     - +3.2 ps
     - +0.05 ps
   * - Hold at SS, both modes
     - +16.1 ps
     - +5.0 ps
   * - Static IR drop
     - 0.35%
     - 0.97%
   * - Power
     - 13.13 mW
     - 79.61 mW
   * - Cells synthesized, placed
     - 25,583, 28,459
     - 6,333, 8,544
   * - Mutants caught (control)
     - 29 of 30 (19 of 20)
     - 27 of 30 (18 of 20)
   * - core_clk skew at SS, FF, TT
     - 39.1, 24.9, 29.4 ps
     - 73.8, 51.7, 54.4 ps (domain)
   * - Partition pins at SS, FF, TT
     -
     - 8.2, 16.2, 13.0 ps apart

The top's hold at FF is met by 0.05 ps, at ``hold_data[59]_reg`` from
``beat_data[59]_reg``. The ECO had left 4 ps on that path with its own
extraction, and the routing of its three buffers and the final extraction
took the rest.

3 Release runs and own checks
=============================

``signoff run --release`` ran at each level from the same clone and build,
each into a folder of its own, after that level's ``--record`` run:

.. code-block:: text

   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the partition's own bench does not count, so its mutants
stand at 28 of 30 (18 of 20 control) there.

.. code-block:: text

   check-cells      partition 99.2% gated, 4.6% SLVT; top 89.3%, 2.2%; whole block 98.3%, 4.4%
   check-channels   8.064, 8.016, 7.968 um
   flat-timing      PASS in both modes at SS, FF and TT: func setup +4.8 ps (SS),
                    hold +0.0 ps (FF, hold_data[59]_reg), +5.0 ps (SS); shift setup
                    +382.5 ps; regional gate enables +360.5 ps at SS
   views-check      GDS, LEF and the twelve SDC files pass; 9 of 10 Liberty arcs
                    within 10 ps at every corner, scan_out[2] 12.0 to 12.7 ps off
   views-check-fault  fails on each of its four damaged views, as it must

``make views-check`` and its fault target are not part of make signoff
and were run from the same build after the views were written, beside
the make run's own checks.

4 Clock tree report
===================

An excerpt of the clock tree report of r25's final layout, nominal latest
rising arrivals in ps. It was written from the same build into a folder
of its own while the make run went on with its own checks, with the same
script and inputs as the make run's report.

.. code-block:: text

   Functional mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_gate_part0.u_icg/CLK       core_clk       91.8     64.8     49.9
   u_gate_sram0.u_icg/CLK       core_clk      235.6    167.8    129.5
   u_gate_sram3.u_icg/CLK       core_clk      237.9    171.3    133.3
   u_gate_cfg.u_icg/CLK         core_clk      228.5    165.7    130.0
   u_part0/core_clk             core_clk      250.5    184.3    147.3
   u_part0/dfe_clk              dfe_clk0       25.6     17.4     13.4
   u_part3/core_clk             core_clk      244.2    178.8    142.2
   Shift mode, latest rising arrival
   u_part0/core_clk             scan_clk      384.2    280.0    221.5
   u_part3/core_clk             scan_clk      377.9    274.4    216.4
   u_part3/scan_clk             scan_clk      382.0    277.1    217.3
   Clock          Corner   Sinks      Min  Insertion    Skew  Earliest, latest
   core_clk       ss       21721    437.5      511.3    73.8  u_store3.u_sram_b.u_macro/clk, u_store3.wr_req_reg/CLK
   core_clk       ff       21721    240.9      292.6    51.7  u_store3.u_sram_b.u_macro/clk, u_part0/u_fifo.entry[6][49]_reg/CLK
   dfe_clk0       ss         104    285.7      298.5    12.8  u_part0/u_fifo.u_write_pointer_sync.stage[1]_reg/CLK, u_part0/fe_data[38]_reg/CLK
   core_clk@sram  ss           8    437.5      475.8    38.3  u_store3.u_sram_b.u_macro/clk, u_store0.u_sram_a.u_macro/clk
   scan_clk       ss       22137    571.2      708.5   137.4  u_store3.u_sram_b.u_macro/clk, u_part0/fe_data[38]_reg/CLK

The regional gates of the SRAM pairs 0 and 3 now read later than in r21
(213.0 and 211.8 ps at SS there), by the ECO's buffer ahead of each.
Each partition's ``scan_clk`` pin arrives between 6.9 ps before and
11.1 ps after its ``core_clk`` pin at SS, TT and FF.

The make run's own clock tree report and check-clocks read the same
figures as the copies above. The resumed make run took 2 h 56 min (17:30
to 20:26), after 50 min for the first start, and ended with:

.. code-block:: text

   clock-tree-report-fault: the report failed on the missing gate, as it must
   signoff: every step passed

5 Not checked
=============

The run is not one build of one commit from an empty folder (section 1).
No second clean run of e16886a was made, and clean runs of this flow do
not repeat exactly at the same thread count, so a rebuild from an empty
folder may reach a layout with other figures. Flat timing at the top's
FF hold path ``hold_data[59]_reg`` has 0.0 ps to spare at the report's
precision.
