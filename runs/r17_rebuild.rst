=====================================
r17 Partition ECO and top rebuilt
=====================================

1 Runs
======

Partition
   The routed partition of r16's clean clone (commit 6ba6a41), whose
   stage scripts up to the port-buffer stage do the same on commit
   18c4b69, taken through the ECO, the final stage, the GDS and its
   views on 18c4b69's scripts, 4 threads.

Top
   ``make gds-top THREADS=8`` on commit 18c4b69 from synthesis to GDS,
   with that partition's views. Its timing ECO was then computed again
   with the scripts of commits e4cd3f6 and 2e53342 (section 3), replayed
   on the same routed database, and the final stage and GDS were made
   again by make.

Sign-off
   Each level's whole run from a checkout of the commit named, with the
   build folder of these runs.

Probes before the runs, each from commit 6ba6a41's placement of the top
in a scratch folder, 4 threads:

- clock tree (probe A): tree cells joined to their fences, the leaf trim,
  the SRAM lead and the scan_clk branches. At global route the flat
  core_clk skew read 90.1 ps at SS (104.5 ps without these), insertion
  531.4 ps, clock-pin slew at TT 32.0 ps (83.4 ps), scan_clk slew 65 ps
  (0.88 ns), the partitions' scan_clk pins 3.0 to 10.5 ps from their
  core_clk pins in shift mode at SS; 234 hold buffers after the tree
  (361);
- power grid (probe B): an estimate with OpenROAD's own analysis and
  sign-off's resistances, bump points and instance powers read 2.51% and
  2.12% on r13's layout, as sign-off did; with M8 and M9 1.9 um wide every
  10 um, 0.97% on both rails. Setting M9's resistance to zero had taken
  VDD to 1.06%, M6's to 1.51%, M8's to 1.89%;
- slew margin (probe B): repair at a 30% margin before routing, 51 to 12
  slew misses at global route, overflow 136 to 195; a post-route
  repair_design replayed on the routed database left 694 misses on its
  extraction (the scan-enable tree), and is not used;
- shift-mode model (probe C): sign-off's slack, clocks, sdc, constrained,
  exceptions and electrical checks on r13's layout with the
  scan_clk_fe<g> clocks: output hold of the front-end outputs in shift
  mode -0.290 to -0.144 ns at SS, every functional item unchanged;
- flat timing (probe C): the port budgets of the flat session had counted
  from a mean over the partitions' registers too (383 ps at FF, against
  456 ps at the top's own); with the partitions' clock inputs cut while
  the constraints are read, the 15 scan-input misses of r15 are gone. The
  new rule was run once with the cut left out and failed, naming
  u_part0/u_fifo.stop_end[2]_reg/CLK.

2 Partition
===========

.. code-block:: text

   r16's final    16 pins of one net (a BUFx10 with 51 loads) over the
                  0.32 ns slew limit at FF, up to 0.3335 ns
   ECO            1 slew driver one flavour faster (15 misses left), the
                  net's far loads behind a BUFx4 at their centre, 4 hold
                  swaps; routed in, 0 violations
   Final          setup +2.9 ps (SS), hold +3.8 ps (FF), no slew miss
                  (flow's view)
   Sign-off       SIGNOFF PASS, 26 checks passed: setup +2.9 ps, hold
                  +2.1 ps, slew at most 0.3196 ns, IR drop 0.28%,
                  13.09 mW

The partition's GDS was streamed again, with the same layout, after the
top's ECO had marked its stages up to date, and its sign-off was run
again on that GDS beside the top's.

3 Top
=====

.. code-block:: text

   Clock tree      337 tree cells joined their fences; top leaves at
                   501.3 ps (12 lifted, 11 delayed); SRAM pins 43 to
                   45 ps ahead of their input registers; scan_clk
                   branches with 5 to 13 delay buffers, the partitions'
                   scan_clk pins within 4.7 ps of their core_clk pins in
                   shift mode at SS
   Global route    overflow 256, 213,121 um; core_clk setup -155.8 ps
                   (TNS -422.5 ps), hold +6.2 ps (FF), 3 slew misses
   Detailed route  0 violations after 14 iterations (5,456 after the
                   first), 199,960 um, 37 min 22 s
   Extraction      core_clk setup -192.8 ps (TNS -546.9 ps), hold -0.9 ps
                   (FF), 4 slew misses before the ECO
   ECO, first      44 setup and 80 hold swaps, 2 slew drivers swapped,
                   one net split: setup -57.6 ps (SS), the path from
                   u_cfg_decoder.pair_q[46] to u_store3.a_wd_q[46]
   ECO, final      flop swaps for setup (-19.6 ps), a BUFx4f after
                   pair_q[46] and a BUFx2 at a_wd_q[46]'s clock pin, whose
                   paths had 708 ps to spare, and an HB2 at its scan input:
                   routed in, 0 violations
   Final           core_clk setup +19.3 ps (SS), hold +2.6 ps (FF), no
                   slew miss (flow's view)

A global route this far from timing would not have gone on to detailed
routing by itself. The run before it, with the partition of r16's final
ECO, whose views differ from these by under 0.01 ps, had read -14.2 ps
and overflow 117 at the same stage; it was stopped for the partition's
slew ECO. The difference is one decoder path, which the final ECO
mended.

A sign-off run on the layout of the second ECO (commit e4cd3f6), stopped
once its timing checks had reported, read hold -0.07 ps at FF at
u_store3.a_wd_q[46]_reg/SI, whose clock the ECO had delayed, and -2.2 ps
at FF at 5 stream inputs in shift mode. The third ECO puts a hold cell at
that scan input with the delay buffer. A run of the same checks on its
layout (commit ea43b6b, stopped for the pending row) found the stream
inputs passing, and the row was closed.

4 Sign-off and own checks
=========================

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - partition, 6 jobs
     - ea43b6b
     - SIGNOFF PASS, 26 checks passed
   * - top, 8 jobs, begun 12 minutes before the partition's run ended
     - c976dd5
     - SIGNOFF FAIL, 28 checks passed; levels failed ("no run of its own
       has judged this GDS"); a levels-only run after the partition's run
       passed
   * - top, 12 jobs, after the partition's run, with ``--record``
     - c976dd5
     - SIGNOFF PASS, 29 checks passed

The first top run read the partition's report as it began, so it also
took the partitions' power from their Liberty alone (27.07 mW, IR drop
0.59%). The second counts each partition at the 13.09 mW of its own run:
79.41 mW, IR drop 0.97% on VDD and VSS against 2%, worst at u_part1 and
u_part2. Setup +19.3 ps (SS), hold +2.6 ps (func, FF) and +1.0 ps (shift,
FF); electrical and clocks pass (slew, port buffers, clock-pin slew); DRC
passes on 106 of 528 windows (76,246 markers in 17 rules that sign-off
does not judge).

Own checks on the final netlists (``make -k`` of the check targets):

.. code-block:: text

   check-cells       partition 99.2% gated, 4.5% SLVT; top 89.3% gated,
                     2.4% SLVT; whole block 98.3% gated
   check-channels    8.064, 8.016, 7.968 um
   check-clocks      core_clk insertion 506.7 ps, skew 97.1 ps (SS),
                     59.1 (FF), 70.1 (TT); partition pins 2.7 ps apart;
                     dfe_clk 296.0 ps, 19.5 ps
   scan-shift-sim    18 chains at the top and 4 in the partition pass
   reset-sim         pass at both levels
   flat-timing       functional mode passes at SS, FF and TT (setup
                     +2.9 ps, hold +2.6 ps at FF); shift mode fails:
                     setup -118.3 ps at SS (849 endpoints, core_rst_n),
                     hold -64.1 ps at SS, -29.6 ps at FF, -33.7 ps at TT
   fault targets     every one failed its damaged input, as it must
