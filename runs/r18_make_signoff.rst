=========================================
r18 Shift-mode fixes and make signoff
=========================================

1 Runs
======

``make signoff THREADS=8`` in a clean clone of commit 5af2da7, one
command. It rebuilt the partition from RTL to GDS and its views, ran the
partition's sign-off (4 jobs) beside the top's build, built the top to
GDS, and started the top's sign-off. Two stops followed, each handled in
the same clone and build folder:

- The partition's run failed only its record check: ``max_delays_ns``
  read 1.5012 against the recorded 0.94118, because the partition's reset
  bound of 560 ps adds a value to that figure. A second whole run with
  ``--record`` on the same layout passed and wrote the new figures to
  runs/signoff.csv; its folder took the place of the first, where the
  top's levels check reads it.
- The top's run stopped on its netlist reader: ``Cannot add cell
  \reset_part0_02198 because a signal with the same name was already
  created``. insert_buffer had given the reset branches' buffers and their
  nets the same names, so that rtl, structure, crossings, equiv, power, ir
  and gatesim could not run. The run and make were stopped. The final stage
  now renames such nets (commit 2853b8b, 12 nets); the top's stages up to
  its ECO were marked up to date with ``make -t`` (their databases
  unchanged), and ``make gds-top`` ran the final stage and the GDS again.
  The top's whole sign-off then ran with ``--record`` (9 jobs), and the
  own checks one by one beside it, as ``make signoff`` runs them.

check-clocks was run again after one change to the script (commit
c548f42): it read the top's clocks with scan_mode free, so core_clk
reached the front-end registers through the new scan_clk gates and the
check counted them as core_clk sinks (skew 293.0 ps). It now reads them in
functional mode.

Probes before the run, each on the placed top of a scratch folder with
r17's partition, 6 threads:

- flat timing of r17 read again: the front-end registers of each
  partition missed hold against its core side in shift mode because
  scan_clk reached the partition's scan_clk pin by a branch of its own,
  71 ps after its core_clk pin once derated, with no common path to
  credit; inside the partition the front-end side is about 100 ps later
  than the core side from the pins. The reset path took 405 ps at the top
  and 627 ps in the partition;
- the partitions' scan_clk pins on their core_clk pins' nets, and the
  reset branches (probe D, through the ECO and final stage): flat shift
  setup +40.4 ps and hold -8.0 ps at SS, -1.6 ps at FF; functional hold
  -6.5 ps at FF at one scan input. A make signoff of that design (commit
  cd3968c) was stopped once the partition's power check failed: the pin
  toggled at the core rate in the workload against scan_clk's 10 ns;
- the scan_clk gate (probe E, tree stage): on the last buffer's input net
  the gate's pin missed the core_clk pin by -8 to +31 ps with AND2x4, and
  by up to 79 ps with the synthesized AND2x2. With the choice of trunk
  net the four pins came 7.3 to 9.4 ps early.

2 Partition
===========

.. code-block:: text

   Global route    overflow 0; setup -0.8 ps (SS), hold +6.1 ps (FF)
   Detailed route  0 violations after 7 iterations, 22 min 11 s
   ECO             29 setup and 2 hold threshold swaps
   Final           setup +7.5 ps (SS), hold +3.8 ps (FF) (flow's view)
   Sign-off        SIGNOFF PASS, 25 checks passed (the --record run):
                   setup +7.5 ps, hold +3.8 ps, IR drop 0.30%, 13.05 mW;
                   the reset path in shift mode at SS 497.4 ps of its
                   560 ps

3 Top
=====

.. code-block:: text

   Placement       reset branches of 3, 1, 2 and 4 BUFx12 repeaters
   Clock tree      top leaves 3.2 ps from the partitions' leaves; the
                   gate of 103 hold_data registers (194.2 ps late) lifted
                   onto the root net; partition scan_clk gates 7.3 to
                   9.4 ps early
   Global route    overflow 119; core_clk setup -61.6 ps (SS)
   Detailed route  0 violations after 17 iterations, 221,642 um,
                   53 min 5 s
   ECO             100 setup and 76 hold threshold swaps, 7 slew drivers;
                   no hold cell needed
   Final           core_clk setup +1.0 ps (SS), hold +4.4 ps (FF) (flow's
                   view); 12 nets renamed apart from their buffers
   Sign-off        SIGNOFF PASS, 28 checks passed: setup +7.3 ps (SS),
                   hold +4.4 ps (FF, both modes), IR drop 0.97%,
                   79.33 mW; DRC on 106 of 528 windows

4 Own checks
============

.. code-block:: text

   check-cells       partition 99.2% gated, 4.5% SLVT; top 89.3% gated,
                     2.9% SLVT; whole block 98.3% gated
   check-channels    8.064, 8.016, 7.968 um
   check-clocks      FAIL: core_clk skew 254.2 ps (SS), 148.6 (FF),
                     180.5 (TT); insertion 532.4 ps; each partition
                     34.7 ps; partition pins 19.7 ps apart; dfe_clk
                     284.7 ps, 14.0 ps
   flat-timing       functional mode passes at SS, FF and TT (setup
                     +7.3 ps, hold +3.8 ps at FF); shift mode fails:
                     setup -42.6 ps at SS (463 endpoints, core_rst_n),
                     hold -1.1 ps at SS, -2.8 ps at FF, -0.7 ps at TT
   fault targets     every one failed its damaged input, as it must

Flat timing in shift mode, before and after, at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - r17
     - r18
   * - core_rst_n to the partitions' registers
     - 1032.4 ps (top 405 ps to the pin)
     - 962.5 ps (top 443 ps to the pin)
   * - Worst setup slack
     - -118.3 ps, 849 endpoints
     - -42.6 ps, 463 endpoints
   * - Worst hold slack, core side to front-end side
     - -64.1 ps, 267 endpoints
     - -1.1 ps, 2 endpoints

The top's part of the reset path is over its 381 ps: 234 ps of it lie
ahead of the branches, in the port's wire (50.8 ps), the input buffer
(69.0 ps) and the synchronizer's bypass gates (56.1 and 58.6 ps), which
the branches do not touch; at placement the branch to u_part3 had read
354.5 ps. The partition's part is 540 ps of its 560 ps.

The skew miss comes from the tree step's lift of local gates, which moved
the hold_data gate past the top's root buffer onto the root net. The
top's side is delayed later at that buffer's input, so those registers
miss the delay chain and arrive at 278.2 ps, against 430 to 532 ps for
the rest of the domain. Sign-off's setup and hold pass on this layout.

5 After the run
===============

The lift of local gates now stops at the top's root buffer (commit
e28a2bb). Probe F ran only the tree stage of the top with it, on the
placement of probe E (commit 5af2da7's scripts otherwise), and read the
top's sinks with placement parasitics in functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Top sinks, earliest to latest
     - Below 400 ps
     - Partition core_clk pins
   * - r18's build
     - 244.9 to 527.2 ps
     - 54
     - 243.1 to 266.7 ps
   * - probe F
     - 428.9 to 515.6 ps
     - 0
     - 236.7 to 264.2 ps

The hold_data gate stopped on the top's root net (clk_top2521), and the
branch balance then gave it 5 delay buffers. Routing, the ECO and
check-clocks have not been run with this change; the partition pins'
spread of 27.5 ps at this stage is above the 25 ps limit, against 23.6 ps
in r18's build at the same stage and 19.7 ps after its routing.
