===================================
r01 Synthesis counts and N_MAC
===================================

1 Purpose
=========

The first synthesis of the full-size partition sets ``N_MAC`` to the value
whose cell count comes nearest the planned 22,000 cells.

2 Result
========

Both values were synthesized with the project's synthesis script
(``make synth-partition``, with ``N_MAC`` overridden at elaboration for the
second row) on the RTL of commit 3e26d80. The counts are ASAP7 cells before
placement, buffers included.

.. list-table::
   :header-rows: 1

   * - Level
     - N_MAC
     - Cells
     - Flops
     - Clock gates
     - Against plan
   * - partition
     - 2
     - 25,524
     - 5,030
     - 22
     - +16% of 22,000
   * - partition
     - 4
     - 37,802
     -
     -
     - +72% of 22,000
   * - top, partitions and SRAMs as black boxes
     - 2
     - 6,369
     - 1,985
     - 26
     - -29% of 9,000

``N_MAC`` stays at 2. An earlier run on the first partition RTL (f08e9ed)
gave 24,437 cells with 2 and 36,416 with 4.

The partition is 16% over its estimate, mainly in the ramp (two lanes of
step arithmetic and three weight sets) and the FIFO (16 entries of 128 bits).
The top is under its estimate because the decoder, the timer and the weight
stores need fewer cells than planned; its hold buffers for the SRAM inputs
are not in this count, since they are added after the clock tree. The plan's
sizes are corrected to these counts.

3 Vt mix at synthesis
=====================

.. code-block:: text

   bf_partition   LVT 5163 (20.2%)   RVT 18583 (72.8%)   SLVT 1778 (7.0%)
   bf_top         LVT 1990 (31.2%)   RVT  4062 (63.8%)   SLVT  305 (4.8%)

SLVT stays well under the 35% limit at both levels.
