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
