==================================================
r23 Clean make signoff of e6a2681, stopped
==================================================

1 Run
=====

``make signoff`` in a clean clone of commit e6a2681 on an empty build
folder, started at 13:38 as the release run. The partition was built to
GDS in 61 minutes, and its sign-off had passed 14 check groups (design,
size, structure, lvs, placement, equiv, routing, grid, power, crossings,
parasitics, electrical, slack and corners), with none failed, when the run
was stopped at 15:03, with the top in global routing.

The partition's synthesized netlist and its placement reports equal r20's,
but its detailed placement swapped a few pairs of cells, and its final
netlist and views differ from r20's. The flow's results therefore do not
repeat exactly from one clean run to the next.

2 Cause of the stop
===================

The top's tree stage read the domain's skew over its limit:

.. code-block:: text

   [INFO FLW-0058] Top leaves at 529.8 ps: 2 lifted, 0 delayed, mean now 531.5 ps.
   [INFO FLW-0069] 8 fence members moved back inside their fences.
   [INFO FLW-0068] Skew terms: inside a partition 38.8 ps (budget 40), partition
     pins 13.8 ps (15), top leaves 495.7 to 580.2 ps, 84.4 ps (25), SRAM clock pins
     44.0 ps ahead of the top's mean (40), domain 100.3 ps (100).

Routing had added 18.2 and 18.7 ps to that estimate in r19 and r22, so the
run could not have met the limit of 100 ps and was stopped. After the last
trim the top's leaves lay within the trim tolerance of their target, and
the legalization that brings the tree's cells back into their fences
spread them again: the root tree's leaves ``clkbuf_leaf_0_root_clk`` and
``clkbuf_leaf_1_root_clk`` came out 45 to 50 ps late and
``clkbuf_leaf_14_root_clk`` 34 ps early, while the weight-load registers of
``u_store1`` under their local gate lay 43 ps late.

3 Fix
=====

The tree step trims the top's leaves once more after that legalization
and legalizes again (commit 1d3bde2). On r23's placement, in a copy of the
tree stage at 4 threads:

.. list-table::
   :header-rows: 1

   * - Tree stage on r23's placement
     - Before
     - After
   * - Leaves lifted by the last trim
     - 0
     - 11
   * - The top's leaves, earliest to latest
     - 495.7 to 580.2 ps
     - 495.7 to 573.4 ps
   * - Domain estimate at SS
     - 100.3 ps
     - 93.6 ps

The late leaves that remain are those of ``u_store1``'s weight-load gate,
whose clock pin already sits on the highest net below its regional gate,
and the early ones drive a clock gate beside their registers, so that the
trim does not delay them.

4 Not run
=========

The top's routing, both levels' views and every own check were not run.
The partition's sign-off was stopped with the rest.
