==================================
r03 Partition placement at 3e26d80
==================================

1 Run
=====

``make place-partition`` on commit 3e26d80: synthesis, a floorplan sized for
62% utilization, power grid, scan swap, timing-driven global placement with
scan stitching, repair at SS and FF, and detailed placement, 8 threads. The
stage times were 32 s, 26 s, 22 s, 266 s, 75 s and 77 s.

2 Result
========

.. code-block:: text

   Group          Setup_WNS_ss   Setup_TNS_ss  Hold_WNS_ff    Hold_TNS_ff
   core_clk               -4.6          -12.3          2.0            0.0
   dfe_clk              1750.5            0.0         14.6            0.0
   path_delay            392.0            0.0            -              -
   scan_clk             5953.8            0.0         -8.0          -10.6
   Slew violations 0, capacitance violations 0
   cells 25917  flops 5030  clock gates 22  LVT 24.8%  RVT 70.8%  SLVT 4.4%
   Design area 4083 um^2 63% utilization

The outline is 73.0 x 94.0 um, at 61.9% utilization at the floorplan. The
worst path runs from the CMAC's partial-product register through the
second-stage addition to the I/Q combine register
(``g_mac[0].u_cmac.pp_ii[32]_reg`` to ``g_mac[0].u_cmac.cb_i[27]_reg``), 4.6 ps
short, within the 47 ps allowed at this stage. The repair step had closed it
to +1.2 ps before detailed placement moved cells. Hold at FF is shown with
ideal clocks; the scan-clock hold misses are repaired after the clock tree.

The floorplan and scan check passed: 204 pins on the north edge and 69 on
the south edge, ``core_clk`` and ``dfe_clk`` at their edge centres, four
chains (1,644, 1,644 and 1,642 flops on ``core_clk``, 96 on ``dfe_clk``)
covering all 5,026 scan flops, and all 22 clock gates with SE on
``scan_en``.

3 Not done
==========

No clock tree, routing or sign-off timing yet. The partition is 73.0 x 94.0 um
against the planned 64 x 83 um because its cell count is 16% over the
estimate (r01).
