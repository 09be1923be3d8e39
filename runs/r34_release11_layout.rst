=====================================================================
r34 release 1.1 layout: both levels routed, open on the outline goals
=====================================================================

1 Cause
=======

Run r33's partition did not converge in detailed routing. Its congestion
was read from the global route's guides (demand of each 0.57 um cell of
the routing grid against its tracks) and from the cell area in 8 um rows
of the placed database. The hot spot was a strip about 12 um high along
the north edge of the front-end band, the region that held the FIFO, the
``dfe_clk`` registers and their fan-in:

.. code-block:: text

   r33, 5_1_grt.odb, cell area per row of the core (rows 8 um high)
   y  32-40 um   64%   u_fifo storage
   y  40-48 um   77%   band edge at 43.2 um
   y  48-56 um   97%   result, acc_i, acc_q, g_mac, u_ramp
   y  56-64 um   76%

The global placer's log gave the reason. The band was sized for its
members at 62%, and its members are light in pins, so the rest of the
core was left at 71% with pin-density padding ("Minimum Feasible Density
0.7100" against a target density of 0.72). Placement had no room to
spread, and the MAC outputs that write the FIFO packed against the band.

2 Fix
=====

The front-end region was removed (flow/floorplan_partition.tcl), and the
partition's global route now keeps 45% of M2 and 35% of M3 for the
detailed router, against 25% and 15% before (flow/config.tcl), since
r33's M4 to M6 stayed under a third used. Three candidates were taken
to global route from the same netlist: no region, no region with
routability-driven placement, and no region with the new layer
adjustments. Routability-driven placement found its congestion estimate
under target and changed nothing. The table compares the other two
with r33.

.. list-table::
   :header-rows: 1

   * - Partition
     - r33 (band)
     - No region
     - No region, new adjustments (r34)
   * - Minimum feasible density
     - 0.71 outside the band
     - 0.68
     - 0.68
   * - Densest 8 um row after repair
     - 97%
     - 68%
     - 68%
   * - Global route demand M2 / M3 / M4 / M5 / M6 (tracks)
     - 92,546 / 161,512 / 71,497 / 68,040 / 15,441
     - 86,310 / 149,036 / 47,506 / 24,229 / 2,026
     - 69,717 / 133,418 / 62,219 / 40,672 / 4,335
   * - core_clk setup, hold FF after global route
     - -76.6 ps, -36.7 ps
     - +0.5 ps, +6.0 ps
     - +1.4 ps, +6.0 ps
   * - Slew violations after global route
     - 343
     - 73
     - 0

Placed freely, the FIFO's storage spreads over the southern 60% of the
core and the ``fe_data`` registers sit along the south edge. The east
edge of the core's upper half and its south-west corner are left empty
by the placer (runs/bf_partition_route.png).

3 Layout
========

The partition's detailed route reached 0 violations in its fifth
iteration (9043, 1130, 733, 20, 0), in 15 minutes against r33's 5.5
hours unconverged. Its port buffers routed clean after three more
iterations, and both ECO rounds found nothing to repair.

The top was built on the routed partition's views. Its tree step gave
the domain 95.9 ps of skew (FLW-0068), its global route had no overflow
(10.3% of resources used), and its detailed route reached 0 violations
in eight iterations (3582, 1065, 718, 89, 14, 12, 12, 0). 31 port
buffers were added. The first ECO round made 3 setup and 72 hold swaps,
hold cells at one endpoint, and one slew split; the second made 3 setup
and 11 hold swaps and one slew split. The flow's final report at SS:

.. code-block:: text

   bf_partition  core_clk setup +17.0 ps, hold FF +1.8 ps, SS +12.2 ps
   bf_top        core_clk setup  +5.1 ps, hold FF +4.1 ps, SS  +5.1 ps

The first build of the top failed the electrical check at one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst eco2_slew_04150/A 0.38 ns (at most 0.32)

The net runs 300 um from ``scan_in[9]``'s buffer at the north-east to
partition 1's ``scan_in[3]`` at the south edge. The ECO's split buffer
stood at its load's centre, which is the load itself here, so the whole
wire still lay ahead of it. The split buffer now goes halfway between
the driver and the loads (flow/eco.tcl, commit 1cfc604). That change is
an input of both levels' ECO stages, so both were built again. The
partition's second ECO database, final DEF, netlist, LEF and Liberty
views have the same checksums as the first build's. Its SPEF differs,
and its header holds the date; it was not compared further. Its GDS was
written again with new time stamps, so its sign-off ran again on the
second build. The top was built again from synthesis, because the
partition's views, which its stages read, were written again. The second split buffer stands at (178.3, 84.0) um, in the
channel between partitions 1 and 2, and the final report has no slew
violation.

4 Sign-off
==========

Both runs used ``--record``, which wrote runs/signoff.csv from them. The
partition was judged on the second build of its layout, the top on its
own second build.

.. code-block:: text

   SIGNOFF OPEN bf_partition (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bf_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

   goals  die_area_um2: 8553.4 (at most 6860)     partition, listed in signoff/pending
   goals  die_area_um2: 60595 (at most 51240)     top, listed in signoff/pending
   levels bf_partition: report.json says OPEN     top, open because of the partition's goal

The first partition run failed its crossings check, because the
configuration still named the 5-bit pointer's shared top bit
(``read_binary[4]``) and did not list the period flags. With
``read_binary[5]`` and the flags as qualified FIFO data (read only at
entries that the synchronized write pointer shows as written), the check
passes. The first top run failed electrical on the slew above and was
stopped. The top's run on its second build failed levels, because the
partition's GDS had been written again since the partition's run, so
the partition and then the top were run again, as given above.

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
   * - Mutants caught (control)
     - 30 of 30 (20 of 20)
     - 26 of 30 (18 of 20)

Flat timing of both levels passes in both modes at SS, FF and TT
(functional: setup +9.1 ps, hold +1.8 ps at FF). check-clocks passes with
the domain's ``core_clk`` skew at 96.6 ps at SS against 100 ps. The
views, their check (every Liberty arc within 2.5 ps of flat timing), scan
shift through all 18 top chains and 4 partition chains, the reset
simulation, check-cells, check-channels and the clock tree report passed,
and each fault target failed on its damaged input. The stage sums are
committed as runs/r34_stage_sums.txt.

5 Not run
=========

No second clean build was made, so ``make compare-builds`` has not
compared r34 with another build, and ``signoff run --release`` has not
run. The top's six surviving mutants other than 28 were not analysed.
The congestion of r34's detailed route was not read, since it converged.
