==================
Mataranka-BF runs
==================

1 Run table
===========

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty on ``core_clk``, hold
at FF with 10 ps, and ideal clocks before the clock tree. Routing columns stay
empty until a level is routed. All runs used 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 9 9 9 8 7 16

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - partition
     - RTL of f08e9ed
     - synthesis
     -
     -
     -
     -
     -
     - 24,437 cells (N_MAC 2)
   * - r02
     - partition
     - RTL of f08e9ed
     - global placement
     - -224.4
     - -20,007.8
     - 2.0
     -
     -
     - 28,361 cells, 67%
   * - r03
     - partition
     - 3e26d80
     - detailed placement
     - -4.6
     - -12.3
     - 2.0
     -
     -
     - 25,917 cells, 4,083 um2, 63%
   * - r04
     - top
     - 3e26d80
     - detailed placement
     - 2.1
     - 0.0
     - -13.9
     -
     -
     - 7,538 cells, 34,437 um2, 76%

2 Records
=========

.. toctree::

   r01_synthesis_counts
   r02_partition_first_placement
   r03_partition_placement
   r04_top_placement
