==========================================================
r33 release 1.1 RTL: three fault tests and a new layout
==========================================================

1 Function
==========

The RTL of release 1.1 is release 1.0.1's with the symmetric clamp of
ECO 1, a load that keeps its beam in the weight store, and a 32-entry
FIFO whose first entry after each stop carries a flag (design review C17
to C19). Each fault has a directed test, written from the interface
specification and the fault's input. On the RTL before the mends
(commit b8dadb6) with the new bench, the runs fail as below, and the
``overflow`` run fails too, since its checker now expects 32 entries:

.. code-block:: text

   fail run/test=ramp+loadload: ERROR 13986.532 ns: group 0 sample 1462 beat 1:
        got dcdae060c2cd26f5 expected f539d75cc2cd26f5
   fail run/test=restart+twostops: ERROR 19154.175 ns: group 0: one run carries
        samples of two active periods
   fail run/test=saturation+shortidle: ERROR 6602.274 ns: group 3 sample 587 beat 0:
        got 7fffb10cf644d94f expected d096f27e06878371

With the tests' own bench at that commit (FIFO depth 16 in the checker),
``shortidle`` reported "4 samples dropped with the source inside its
timing rules" and ``stat_overflow 1111`` for every group, and
``twostops`` "4 of the 4 samples of a short active period reached
fe0_data". On the mended RTL all 12 runs pass (2.6 s of simulation).

The function runs of the landing checks on commit 4424220 passed at
both levels: partition bench, coverage (99.2% of lines and branches by
its own bench) and mutants (29 of 30, 18 of 20 control; survivor 102,
the Draining state's exit with ``next_starts`` stuck at 1). The top's
mutants failed there, 25 of 30 against a bar of 26. Two of its
survivors (21 and 28) read the period flags in the read side's start
test and closing test. Survivor 21 drops the flag six entries behind
the head, in partition 0. The ``chainstops`` test puts a closed period
of 6 entries ahead of entries of the next period, 8 in all, which that
start test sends: by hand, with the flag at six entries dropped, the run
fails with "group 0: run started with fewer than 8 entries written". Survivor 28 removes the flags from the closing test
alone, where the stop mark already closes every such period, and no
input at the ports was found that tells it apart.

2 Outlines
==========

The partition synthesized to 29,509 cells and 4,502 um2 (3,638 um2 and
25,583 cells before). Scaled at the planned 83 to 64 core, the outline
is 81.648 x 104.760 um; the floorplan reads 62.05% utilization with
taps (62.04% for release 1.0.1's netlist in its outline). The top's
stack then gives 355.104 x 170.640 um. The top floorplanned and placed
on the placed partition's views (setup +98.3 ps at SS before the tree).

3 Partition layout
==================

.. code-block:: text

   3_place    core_clk setup -1.5 ps, path_delay +0.7 ps
   4_cts      core_clk setup -13.5 ps, hold FF +5.2 ps
   5_1_grt    overflow 0, M2 48.6%, M3 50.2%, 36.6% of all resources
              core_clk setup -76.6 ps, hold FF -36.7 ps after the last
              legalization (repair had reached +0.06 ps and +6.0 ps)

The detailed route did not converge. Violations per iteration:

.. code-block:: text

   20676 7920 7723 4283 3623 2952 2603 2390 2084 1862 1450 1148 918 653
   625 610 568 3961 1543 989 884 621 572 564 469 5073 1839 1326 895 604

Iteration 10 had 1,450 violations, most of them end-of-line keep-out
(647) and shorts (350) on M2 to M5. The run was stopped after 5.5
hours. The congestion map and the violations' places were not read. The
FIFO's 32 x 128 storage and its read multiplexer sit in the front-end
band along the south edge, sized by the members' area at 62%, which
makes it the likely hot spot. Timing also fell by 77 ps between the
repair at global route and the stage's last report, which was not
traced.

Not run: the partition's route to GDS, its views and sign-off, the
top's layout and sign-off, the own checks and the clock tree report.
