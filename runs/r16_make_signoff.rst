==================================
r16 make signoff from a clean clone
==================================

1 Run
=====

``make signoff THREADS=8`` ran as one command in a fresh clone of commit
6ba6a41, with an empty build folder and HOME, and stopped after 6,824 s
with the exit status 2. It rebuilt the partition from RTL to GDS and its
views (58 minutes of stages), ran the partition's sign-off beside the
top's build, and ran every own check afterwards.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, RTL to GDS and views
     - built; placement and routing differ slightly from the build signed
       off in r15, which came from earlier stage scripts (3_place: 28,095
       cells against 28,094)
   * - Partition sign-off
     - SIGNOFF FAIL, 25 checks passed; electrical failed: slew over
       0.32 ns at 16 load pins of one net at FF (worst _42236_/A
       0.3335 ns), the net of a BUFx10 with 51 loads; setup +3.0 ps,
       hold +2.1 ps, power 13.09 mW
   * - Top, RTL to routing
     - built; the ECO then stopped on a hold miss at the output port
       scan_out[17] (FLW-0001, the hold-cell step named a port as a pin)
   * - Top sign-off and the own checks on the top
     - not run for want of the top's final files; each failed on its
       missing input, as it must
   * - Partition clock check
     - pass (skew 37.2 ps at SS, dfe_clk insertion 294.3 ps)
   * - Fault targets that need no top
     - check-clocks-fault and scan-shift-fault failed their damaged
       inputs, as they must

2 What followed
===============

- The hold-cell step of the ECO puts a port's hold cell ahead of the
  port's buffer, and the ECO first moves the drivers of nets over the slew
  limit one threshold flavour faster (r17).
- The partition was finished from this run's routed database with that
  ECO (r17).
