==========================================================
r27 make signoff of f1b07bc: the top's netlist broken
==========================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_PART_THREADS=4``
in a clean clone of commit f1b07bc on an empty build folder, started at
22:06. The partition was built by 23:12 and its sign-off run started beside
the top's build; the top was built by 00:18 and signed off FAIL at 00:50.
The run was stopped at 00:55, in its own checks, once the cause was found.

2 Results
=========

The partition's port buffer stage added 70 buffers beside its ports and
routed them in 15 minutes with no retry. Its first ECO round made 37 setup
swaps; the second found nothing to do.

.. code-block:: text

   SIGNOFF PASS bf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)

Partition sign-off figures: setup +4.5 ps (func), +456.1 ps (shift) at SS;
hold +3.6 ps FF, +17.1 ps SS; IR drop 0.31%; 13.16 mW; 25,583 cells
synthesized, 28,534 placed; 29 of 30 mutants caught (19 of 20 control).

The top's port buffer stage added 32 buffers. Its first ECO round trimmed
three clock pins and made 11 setup and 27 hold swaps; the second found
nothing to do. The flow's final report read setup +7.3 ps, hold +4.2 ps at
FF and +5.0 ps at SS.

.. code-block:: text

   [INFO FLW-0071] ECO: partition 3 scan_clk pin -9.3 ps from its core_clk pin, 9.2 ps with 1 buffers ahead of it.
   [INFO FLW-0072] ECO: u_gate_sram0, 172 registers -37.3 ps from the top's mean, -7.5 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram3, 172 registers -24.0 ps from the top's mean, -0.7 ps with 1 buffers ahead of its gate.
   SIGNOFF FAIL bf_top (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 1993 registers' next states differ from the synthesised netlist: u_cfg_decoder.pair_q[93]_reg
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 832.436 ns:
           group 1 sample 16 beat 0: got 01ed0ee808c5fecb expected 01ed0ee80989ff86

``power`` and ``ir`` failed because their workload runs on the final
netlist. Timing, routing, DRC and the rest passed.

3 Cause
=======

In the synthesized netlist ``u_cfg_decoder.pair_q[93]_reg`` takes
``_6544_``, whose input A is ``hold_data[121]_reg``'s output. In the final
netlist that input came from ``beat_data[121]_reg``. Reading each stage's
database showed where:

.. code-block:: text

   3_place   _6544_/A: net2376 <- load_slew2376 <- scan_out[1] <- wire2377 <- wire2378 <- wire2379 <- hold_data[121]_reg
   4_1_cts   _6544_/A: net2376 <- load_slew2376 <- scan_out[1] <- wire2377 <- beat_data[121]_reg

``hold_data[121]_reg`` ended scan chain 1 after placement, and the
placement repair had hung a slew buffer (``load_slew2376``) for
``_6544_`` on the port's own net, behind the wire buffer ``wire2377``. The
chains are stitched again after the clock tree, by clock leaf, and the new
chain ended on ``beat_data[121]_reg``. The restitch moved the input of the
port's buffer to the new chain end, and the slew buffer and
``pair_q[93]``'s logic went with it. The flaw was in the flow since the
restitch was written; in earlier runs no port net of a chain end carried
logic of its own.

4 Fix
=====

Commit 779b16b: where a scan_out port's net has loads besides the port,
the restitch moves the port itself to the new chain end and leaves the
buffer and its logic on the old register; a net that bore the port's name
is renamed. The change is an input of both levels' placement and clock
tree stages.

The run on the fixed flow is r28.
