======================================
r02 First placement of the partition
======================================

1 Run
=====

The first partition RTL (commit f08e9ed) with the first synthesis script,
through global placement and the first round of timing repair, 8 threads.

2 What was seen
===============

Global placement ended 224 ps short on ``core_clk``, with 198 failing
endpoints, all in the CMACs' first multiplier stage.

.. code-block:: text

   core_clk   Setup_WNS_ss -224.4   Setup_TNS_ss -20007.8   Hold_WNS_ff 2.0
   Startpoint: g_mac[0].u_cmac.op_xq[15]_reg
   Endpoint:   g_mac[0].u_cmac.pp_iq_high[17]_reg
     ... 12 XOR2/XNOR2 in series, then MAJ carry cells ...
                            1098.4   data arrival time
                             874.0   data required time
                            -224.4   slack (VIOLATED)

3 Cause and fix
===============

The stage held half of a 16 x 12 product, and its compression was mapped as a
serial chain of XOR gates with ripple carries. Two changes followed before
r03. The CMAC's first stage now ends in carry-save form, with the final
addition moved to the second stage, and the synthesis script maps adders
through the Kogge-Stone carry map and gives ABC the period as its delay
target. The two changes were made together, so their shares of the gain were
not measured apart.

4 Figures
=========

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - r02, global placement
     - -224.4
     - -20,007.8
     - 198
   * - r03, detailed placement
     - -4.6
     - -12.3
     - not counted
