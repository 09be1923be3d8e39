================================================================
r32 ECO 1 on release 1.0.1's partition: symmetric saturation
================================================================

1 Run
=====

ECO 1 changes the rounding's lower clamp from -32768 to -32767
(interface specification, section 8.1). It ran on a kept build of release
1.0.1, a copy of run r31's build A, whose every stage database equals
build B's and so the one that ``make`` builds from commit 3a3af55. The
release's stamps matched the checkout's inputs, so ``make`` rebuilt no
release stage. The ECO's stages ran through ``make`` (eco/eco1.mk) into
``build/eco1``.

2 Prediction
============

The patch (eco/eco1.patch) was applied to a copy of rtl/ and tb/, and the
release's synthesis script synthesized the copy into
``build/eco1/bf_partition/1_synth.v`` in 37 s. That netlist has 25,625
cells against the release's 25,583.

A gate-by-gate comparison of the two synthesized netlists, matching each
gate by its cell and by what drives its inputs back to the registers and
ports, found 12,811 gates in the new netlist that the old one lacks and
12,753 the other way round. ABC maps the whole flattened module at once,
so a one-line change reshapes gates far from it, and such a diff is no
patch.

``make eco1-patch`` (eco/eco_patch.py) compares the netlists by function
instead. It simulates the released partition's final netlist, the
release's synthesized netlist and the new one on 8,192 random patterns,
with ``scan_en`` and ``scan_mode`` at 0 and the same value on each
register and port in all three, and compares every register input:

.. code-block:: text

   release synthesis against the released layout: equal at all 5058 register inputs
   release synthesis against the new synthesis: 8 register inputs differ
   changed register inputs: 8
     result\[0\]_reg/D
     result\[112\]_reg/D
     ...

The eight are bit 0 of each output field, I and Q of the four antennas,
as the change predicts: the new clamp gives 16'h8001 where the old one
gave 16'h8000, which differ in bit 0 alone. From each changed register's
input the script walks the new netlist's cone back and stops at every net
whose simulated value equals that of a net of the released layout (or its
complement, through a new inverter). Each such match is then proved in
Yosys by a SAT miter of the two cones down to the registers and ports, and
a refuted match is walked further. Nets true or false on fewer than 1 in
32 patterns are never matched by simulation alone, because the clamp's
comparison against one constant is true on one pattern in a million. The
run proved 133 matches and refuted 42, in 12 rounds:

.. code-block:: text

   cells added: 94 (AND2x2 10, AND4x1 2, AO21x1 1, INVx1 12, NAND2x1 3, NOR2x1 3, OAI21x1 2,
                    OR2x2 7, OR3x1 27, OR4x1 9, OR5x1 9, XNOR2x2 3, XOR2x2 6)
   cells removed: 4 (AO21x1 4)
   cells resized: 0 (the patch resizes nothing; repair may)
   new nets: 94
   released nets that gain loads: 133
   released nets that lose loads and keep others: 5
   released nets that lose their driver and every load: 4
   nets rerouted: 236 (new nets, released nets whose pins change, and removed nets)

The four removed gates are the old bit-0 gates of the four rounding
instances, each of which drives two result registers. The new cells
rebuild bit 0 with the new lower clamp from the released increment's
nets. The goals of signoff/bf_partition_eco1.toml were set from these
figures before the layout run: 94 cells added, 4 removed, none resized
and none moved, since every released cell is locked while the new ones
are legalized.

3 Layout
========

The edit stage (``7_1_edit``, 14 s) read the released partition's
``6_final.odb``, removed the four gates and their nets, added the 94
cells and their nets by the edit list, and reconnected the eight result
registers. Each new cell started at the mean of the released pins on its
nets, and was legalized with every released cell locked; fill came out
for the legalization and each fill cell that no new cell overlaps went
back under its own name and place (124 of 26,852 did not). The new
cells moved 6.2 um on average and 9.7 um at most, and the 94 lie in the
rounding logic's band across the partition's middle (runs/bf_partition_eco1.png).

With placement parasitics and the flow's constraints the changed
registers had +26.2 ps of setup slack at least, and +84.9 ps of hold
(result 48 and 16 are the worst, whose released slack after extraction
is +28.6 and +35.1 ps in functional mode). After the move clear of the
released M2 wires below, result 48 reads +9.9 ps.

Routing was the problem of this run. Three ways were tried:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Routing of the touched nets
     - Time
     - Result
   * - Incremental global route and the detailed router on the edited
       database, as the release's own ECO routes its hold cells
     - 48 min
     - The router stopped once on ``u_fifo.entry[7][61]_reg/SE`` without
       an access point (DRT-1231, as in the release's own ECO) and took
       its net again. Sign-off's routing rules then found no violation,
       but 53 new nets had no guide and stayed open, and the wires of
       14,603 of 28,426 nets changed.
   * - Every untouched net held as special wiring, read from DEF, the
       touched nets routed without wires
     - over 17 iterations, stopped
     - Violations fell from 1,377 to 233 and rose again at the router's
       change of mode; the run was stopped.
   * - The same, the touched nets keeping their wires
     - 8 min, 16 iterations
     - 142 violations at the end. The 133 released nets that gain a load
       got no global route guide, because the global router leaves a net
       with wires alone, and all 133 stayed open.
   * - Held routing in rounds (``make eco1-gds``, eco/eco_route.py): the
       touched nets without wires, and each held net in a violation
       routed too in the next round
     - about 25 min a round beside the landing checks
     - Round 1, 232 nets: 233 violations after 16 iterations, on 152
       nets, 92 of them held. Round 2, 324 nets: 233 violations, on 154
       nets, 72 of them held. Round 3, 396 nets: 313 violations, on 196 nets, 78 of them held. The splice then stopped, as it must, on nets that no round had routed.

The violations gather around the new cells. Every one of them lies
below released M2 wires: 120 held nets cross the 94 cells on M2 after
legalization, and an ASAP7 cell's M1 pins are reached only through the
M2 tracks above them. A probe on the legalized design found, for each
new cell, an empty site within 7 um that no released M2 wire or via of
an untouched net crosses. The edit stage now moves each crossed cell to
the nearest such site after legalization (eco/eco_place.py: 76 of the
94 cells moved, 3.5 um on average and 7.0 um at most, and after fill
went back the new cells lay 8.7 um on average and 15.4 um at most from
their starting points). Its first round then ended with 195 violations,
on 136 nets with 83 held among them, against 233 on 152 with 92 held;
the run was stopped there to leave the machine to the landing checks.

The likely cause of the rest is the 133 released nets that gain a load.
Their wires are dropped so that the global router gives them a guide,
and they are routed again from nothing through a design whose every
other wire is fixed. Two ways remain to be tried: keep those nets' wires
and give them guides, or route on the database itself with only
``net3259`` held, the scan enable net whose pin
``u_fifo.entry[7][61]_reg/SE`` has no access point, and count the nets
that the router then moves. A first probe of the second way made the
edits inside one incremental global route session, with ``net3259``
held as special wiring, and the global router stopped with signal 11 in
``updateDirtyRoutes`` at the end of that session, so it gave no count.
A probe of the first way took the touched nets' global route guides from
a session without their wires and gave them to a session where the 133
released nets keep theirs. Its violations started lower (287, 212 and
199 after three iterations, against 1,295, 717 and 653), but the
detailed router stopped in its fourth iteration with a connectivity
error on ``_11242_`` (DRT-0206), one of those nets.

4 Not run or not closed
=======================

- The ECO's routing did not close, so the repair, final, GDS, view and
  sign-off stages of ``bf_partition_eco1`` and ``bf_top_eco1`` did not
  run, nor did the own checks on the ECO layout. Neither ECO level has a
  sign-off verdict, and release 1.1 is not cut.
- The prediction of 236 rerouted nets counts the nets whose pins change.
  Any held net that the routing must move comes on top of it, so the goal
  of signoff/bf_partition_eco1.toml fails if one does.
- The patched RTL's function at both levels rests on the patched bench,
  coverage and mutants (run in CI beside the release's). Equivalence,
  gate simulation and the other logic checks of the ECO netlist wait for
  its layout.
- The slack at the changed registers after routing is not known; with
  placement parasitics and the flow's constraints it is +9.9 ps setup at
  least once the cells moved clear of the M2 wires.
