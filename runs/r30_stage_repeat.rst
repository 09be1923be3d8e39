================================================================
r30 each stage run again on r29's inputs: what does not repeat
================================================================

1 Run
=====

A clean rebuild of release 1.0 (commit d931a6c) on another machine of the
same kind gave other figures than r29 and failed the top's record check:
the top's wire length came out 4.8% under the record, the partition's
setup slack 2.9 ps lower. r20's and r23's partitions, built from one
commit, had also differed from detailed placement on.

Every stage of both levels was therefore run again from r29's own input
database of that stage, on this machine, with the flow scripts of
d931a6c and r29's 10 threads, and its result was written as DEF and
compared with r29's result and with a second run beside it. Up to 22
stages ran side by side, so the load stood at 60 to 100 on the 15 cores
for most of the hour. Four stages of the partition ran a third time with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4``, which makes the C
library take its maths code without FMA and AVX2. The runs of
partition 5_2, 5_3 and top 4_1 were stopped after one of the two had
started, so those three stages have one run each, compared with r29.

2 Results
=========

The table gives the first 12 digits of each result's DEF checksum. Every
stage but one gave r29's result, twice over where it ran twice.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - r29
     - Runs here
   * - partition
     - 2_1 floorplan
     - 4387ba4aa515
     - 0a790c7b40bc, 2d0276d75677 (both differ)
   * - partition
     - 2_2 power grid
     - 3dadbaa9b8ba
     - equal, twice
   * - partition
     - 3_1 global placement
     - 7490b12ffd2c
     - equal, twice
   * - partition
     - 3_2 repair
     - 1ec75eead9db
     - equal, twice, and with the generic maths path
   * - partition
     - 3_3 detailed placement
     - 34407b7e3e7c
     - equal, twice, and with the generic maths path
   * - partition
     - 4_1 clock tree
     - 1b0fd9650d82
     - equal, twice, and with the generic maths path
   * - partition
     - 4_2 tree repair
     - b1da76344a0f
     - equal, twice, and with the generic maths path
   * - partition
     - 5_1 global route
     - 913b8ac38e20
     - equal, twice
   * - partition
     - 5_2 detailed route
     - 1dd04c0514d5
     - equal, once
   * - partition
     - 5_3 port buffers and both ECO rounds
     - c03d4b957133
     - equal, once
   * - partition
     - 6 final
     - c03d4b957133
     - equal, twice
   * - top
     - 2_1 floorplan
     - 9a33ba243a30
     - equal, twice
   * - top
     - 2_2 power grid
     - acfdff8a92ba
     - equal, twice
   * - top
     - 3_1 global placement
     - ce8eb6e4d126
     - equal, twice
   * - top
     - 3_2 repair
     - e1ed11651f74
     - equal, twice
   * - top
     - 3_3 detailed placement
     - bf818f9d06ee
     - equal, twice
   * - top
     - 4_1 clock tree
     - 3cde172a6841
     - equal, once
   * - top
     - 4_2 tree repair
     - 5f843629ef7b
     - equal, twice
   * - top
     - 5_1 global route
     - a1838705a53d
     - equal, twice
   * - top
     - 6 final
     - b9a1d77ad79a
     - equal, twice

The databases themselves were equal byte for byte wherever their DEF was.

3 Cause
=======

The partition's floorplans differ only in the order of the front-end
fence's members (the DEF's GROUPS section); every cell, pin, row and tap
is the same. The floorplan script gathered the members as timer handles
and sorted them with ``lsort -unique``. A handle's text holds the
object's memory address, which changes from one run to the next, so the
members reached the fence in a new order each time, and the placer, which
visits a group's members in that order, placed them differently. That
explains r20 and r23, and r29 against its rebuild, since every later
stage of the partition repeats on equal inputs and the top's stages
repeat on equal partition views.

The flow scripts were searched for other lists sorted or made unique by
handle. The top's repair stage sorts the partitions' reset nets and the
ECO sorts the nets it reroutes the same way: the first decides the order
in which placement buffers are removed, and with it the identifiers that
later cells reuse, and the second the order in which nets are handed to
the incremental router. All three now sort by name (commit 3a3af55).
Two fenced floorplans with the new script, from r29's netlist, gave one
result (4f8ae9c7c724).

4 What the machine may change
=============================

The thread count is the one input of the run that the flow took from
the command line. It is now fixed at 8 for every layout stage and timing
view, and ``OMP_NUM_THREADS`` is set to the same, so that no library
sizes its own pool from the machine's core count.

The C library chooses its ``exp``, ``log``, ``pow`` and trigonometric
code by the processor: a program that summed 20 million results of these
functions gave 33a5d1c372248447 with the default path on this machine's
processor and 9ca8c7c16d7586a8 with FMA or AVX2 masked. OpenROAD calls
each of them. On the four partition stages run both ways here the
results were equal, so no difference was seen in the layout, but the
paths can differ on any input. Every stage now takes the path without
FMA and AVX2, which any x86-64 processor has.

5 Not checked
=============

- Global placement, global and detailed routing and the ECO stages were
  not run with the generic maths path on r29's inputs; the clean builds
  of release 1.0.1 (run r31) use it throughout.
- No stage was run at another thread count, so whether a result depends
  on it was not measured. The count is fixed instead.
- Synthesis was not run again here. r27's and r29's netlists of the
  partition are equal byte for byte.
