=====================================================
r35 release 1.1: sign-off with the release bars
=====================================================

1 Runs
======

The locked limits now carry the outlines of the 32-entry FIFO design at
62% utilization (partition at most 8,554 um2, top at most 60,595 um2),
and signoff/pending has no rows left. Two things were run.

- Sign-off with ``--release`` of both levels on r34's build (layout of
  commit 1cfc604), partition first, each into the level's own folder
  under build/signoff, at 6 jobs.
- A clean clone of commit 7b3dc89 on an empty build folder, with an
  empty HOME: ``make signoff SIGNOFF_FLAGS=--release THREADS=6
  SIGNOFF_PART_THREADS=6``, one command from 00:16:53 to 02:52:23
  (2 h 36 min). It ran beside the first two sign-off runs for its
  first 50 minutes. Commits 1cfc604 to 7b3dc89 change documents and the
  sign-off limits only.

2 Sign-off
==========

On r34's build:

.. code-block:: text

   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   goals   die_area_um2: 8553.4 (at most 8554)       partition
   goals   die_area_um2: 60595 (at most 60595)       top
   levels  build/signoff/bf_partition/report.json says PASS

In the clean clone the lock check has nothing to compare, since the
clone has no locked files beside it, so it prints N/A there and the
counts are one lower:

.. code-block:: text

   SIGNOFF PASS bf_partition: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every step passed

Every figure of both reports equals that of r34's build except the RTL
simulation time. The release bars leave out the partition's own bench,
which is an extra bench of its configuration, so the partition's
mutants read 29 of 30 (19 of 20 control) there, against 30 of 30 (20 of
20) in r34's run with that bench. The survivors are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - partition
     - 7
     - ``u_fifo.u_read_idle_sync.stage[1]`` stuck at 0 (rtl/bf_sync.sv)
   * - partition
     - 101 (control)
     - ``ramp_busy`` inverted in the logic of ``st_idle``
   * - top
     - 13, 22, 23, 28
     - ``st_ramp_cut`` of partition 0 in the status event; the underflow
       terms of the FIFO's ``quiet`` flag; ``boundary_near[7]`` in the
       read side's closing test
   * - top
     - 97, 106 (control)
     - ``write_clear`` held at 0 for ``write_room``; partition 1's
       ``core_reset_n`` held at 1 for ``in_active``

The main figures of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, func
     - +17.0 ps
     - +9.0 ps
   * - Hold at FF, SS
     - +1.8 ps, +12.2 ps
     - +4.1 ps, +5.1 ps
   * - Static IR drop, VDD
     - 0.28%
     - 1.64%
   * - Power (workload, TT)
     - 13.29 mW
     - 80.42 mW
   * - Coverage, lines and branches
     - 99.2%, 99.2%
     - 99.5%, 99.6%
   * - Mutants caught at the release bars (control)
     - 29 of 30 (19 of 20)
     - 26 of 30 (18 of 20)

The clean build's views, their check (every compared Liberty arc within
2.5 ps of flat timing), check-cells, check-channels, check-clocks
(``core_clk`` insertion 541.5 ps and skew 96.6 ps at SS), flat timing in
both modes at SS, FF and TT (functional setup +9.1 ps, hold +1.8 ps at
FF), scan shift through all chains, the reset simulation and the clock
tree report passed, and each fault target failed on its damaged input.

3 Repeat
========

The clean build's sums (runs/r35_stage_sums.txt) were compared with
r34's (runs/r34_stage_sums.txt):

.. code-block:: text

   python3 scripts/stage_sums.py --compare build/stage_sums.txt runs/r34_stage_sums.txt
       --levels bf_partition,bf_top --known bf_top/views/bf_top_{ss,tt,ff}{,_min}.lib
   PASS bf_partition: 32 results equal
   PASS bf_top: 29 results equal, 6 known to differ

Without ``--known`` the top fails on all six of its Liberty views, and
without ``--levels`` the two levels of ECO 1, which neither build holds,
fail with nothing compared. Sorted line by line, each of the six views
equals r34's, so they hold the same timing groups with the same values
in another order. Both builds wrote them in one-thread sessions, which
design review C15 had taken to repeat; the item is open again.

4 Not run
=========

The partition's mutants 7 and 101 and the top's 13, 22, 23, 97 and 106
were not analysed. ``make compare-builds`` was not changed to name the
six views as known differences against release 1.1's sums. No build was
made on another machine.
