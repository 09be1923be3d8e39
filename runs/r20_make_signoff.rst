=================================================
r20 Clean make signoff stopped at the top's tree
=================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 83bd3fe on an empty build folder, beside r19's remaining checks and
the landing checks. It was to be the release run, with this round's bench,
the hand-off views and the clock tree report.

The partition was built to GDS again. Its synthesized netlist and its LEF
equal r19's byte for byte, and its reports at placement and after the tree
equal r19's, but its detailed route took a different course (9,844
violations at the first pass in r19, a different series here), so its
final netlist and views differ from r19's. The top's synthesized netlist
equals r19's.

The top stopped in its tree stage, at the legalization that follows the
tree builder and the regional gates' drive buffers:

.. code-block:: text

   [INFO FLW-0050] 350 clock cells joined their fences.
   [ERROR DPL-0017] cannot place instance _7836_.
   flow: bf_top 4_1_cts failed

``_7836_`` is a NAND3x1 of the regional gates' enable logic, a member of
the clock_root fence (the 6 um column in the broadcast band's middle,
73.2 um2, 9% full at placement), at its top row. The run was stopped there;
the partition's sign-off, which was running beside it, was stopped too.

2 Cause
=======

The tree builder had moved fence members out of their fences: the four
SRAM pairs' regional gates and the configuration gate to their sinks'
centres (x = 38 to 281 um, y = 124 to 134 um), and a few clock buffers
just past a fence edge. The legalizer must bring every fence member back
inside, and with five gates pulled across the die into the 6 um column it
found no room for ``_7836_``. On the failing state, written out by a copy
of the tree step:

.. code-block:: text

   unchanged                                  DPL-0017, cannot place _7836_
   members outside their fence taken out      legal (13 members)
   members moved to the fence's nearest point legal

The tree step now moves each member that lies outside its fence to the
fence's nearest point before each legalization (commit 0bd3a86, FLW-0069).
r19's top passed the same legalization, because its placement, read
against r19's partition views, left room; the partitions of r19 and r20
differ only after detailed routing, whose course is not the same from run
to run here.

Probe of the tree step with that change on r20's placed top and partition
(4 threads, through global route): legalized after 13 and 8 members were
moved back; FLW-0068 read inside a partition 40.8 ps, partition pins
15.8 ps, top leaves 473.9 to 531.4 ps (57.5 ps), SRAM pins 43.9 ps ahead
and a domain of 94.0 ps, against 80.6 ps in r19 at the same stage; global
route without overflow, core_clk setup -3.0 ps (SS). It was not routed.

3 Consequence
=============

A clean ``make signoff`` of 83bd3fe does not reach GDS. The release run
(r21) resumed from r19's build, whose stages' inputs are unchanged up to
the top's sign-off, on commit 7c1806f, before the change above. With the
change, a clean build has been run only through the top's global route,
where its domain skew estimate (94.0 ps) leaves little of the 100 ps for
routing.
