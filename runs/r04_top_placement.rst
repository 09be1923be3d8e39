============================
r04 Top placement at 3e26d80
============================

1 Run
=====

``make place-top`` on commit 3e26d80, with the four partitions as abstracts
of the placed partition (r03) and its Liberty views, one corner per session,
8 threads. The stage times were 12 s (synthesis), 28 s, 24 s, 111 s, 34 s and
71 s.

2 Result
========

.. code-block:: text

   Group          Setup_WNS_ss   Setup_TNS_ss  Hold_WNS_ff    Hold_TNS_ff
   core_clk                2.1            0.0        -13.9        -4534.4
   dfe_clk0-3       2226 to 2255           0.0  -13.5 to -14.4   -239 to -562
   path_delay              3.9            0.0            -              -
   scan_clk             6231.1            0.0        -13.9        -4539.7
   Slew violations 0, capacitance violations 0
   cells 7538  flops 1985  clock gates 26  macros 12  LVT 44.5%  SLVT 1.2%
   Design area 34437 um^2 76% utilization

The die is 320.5 x 148.5 um (2.16 to 1). The worst setup path runs from the
decoder's word register to SRAM write data of store 0, with 2.1 ps to spare.
The hold misses at FF are measured with ideal clocks and before any hold
repair. Their endpoints were not yet sorted by kind; the plan meets them with
the clock tree (SRAM clocks leading their registers) and hold repair after
it, which are not built yet.

3 Not done
==========

No clock tree, routing, flat timing across the levels or sign-off yet. The
top's floorplan check (pin sides, macro orientation) runs in ``make
check-floorplan`` once the top is placed, and was not run on this database.
