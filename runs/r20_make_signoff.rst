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

Not settled in this round. The same scripts placed the same top netlist in
r19 and legalized it after the tree; here the only input that differs is
the partition's routed layout, through its timing views, which moves the
top's timing-driven placement. A probe of the tree stage on r20's placed
top, with the fence contents reported at the failing legalization, is
recorded below when it has run.

3 Consequence
=============

A clean ``make signoff`` of 83bd3fe does not reach GDS, so the design is
not reproducible from its committed files as they stand. The release run
(r21) resumed from r19's build instead, whose stages' inputs are unchanged
up to the top's sign-off.
