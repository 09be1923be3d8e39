=====================================================
r22 The release's top routed on r20's partition
=====================================================

1 Run
=====

The top's stages from the tree to the final database, run by hand at 8
threads with the scripts of commit 0bd3a86 (the flow of e6a2681), on r20's
placed top and r20's routed partition. It was started at the same time as
the release run r23, to see the routed top of those scripts an hour ahead
of it.

.. code-block:: text

   [INFO FLW-0069] 13 fence members moved back inside their fences.
   [INFO FLW-0068] Skew terms: inside a partition 40.8 ps (budget 40), partition
     pins 15.8 ps (15), top leaves 473.9 to 531.4 ps, 57.5 ps (25), SRAM clock pins
     43.9 ps ahead of the top's mean (40), domain 94.0 ps (100).
   Total          3148770        303912            9.65%             0 /  0 /  0
   [INFO FLW-0024] ECO: port buffer port_buffer_scan_out_0_ on scan_out[0].

Global route ended without overflow, detailed route took 30 min 37 s with
no violation left, and the final report read setup +30.1 ps at SS and hold
+4.3 ps at FF on ``core_clk``. The tree stage took 9 min, the whole run
62 min.

2 Port buffer netlist
=====================

check-clocks stopped on the flat design's parasitics:

.. code-block:: text

   FAIL parasitics_ss   7 drivers without parasitics, loads checked on the first
        100: port_buffer_scan_out_0_/Y, load_slew2399/A, port_buffer_scan_out_0_/A,
        wire2400/Y, scan_out[0]

The port buffer stage had put a buffer at ``scan_out[0]``, whose net also
fed ``load_slew2399``. The net left on the old driver kept the port's
name, and the port moved to a new net ``port_net_scan_out_0_``. The written
netlist therefore had a wire named ``scan_out[0]`` driven by ``wire2400``
and an ``assign scan_out[0] = port_net_scan_out_0_``, which joins both
drivers to the port. No earlier top had needed a port buffer. The stage
now renames the old net when it bears the port's name and gives the name to
the new net (commit c51eb40). Rerun on r22's routed database, the netlist
holds ``scan_out[0]`` on the buffer alone and every loaded driver of the
flat design is annotated.

3 Domain skew after routing
===========================

With the netlist mended, check-clocks read the routed layout:

.. code-block:: text

   FAIL core_clk_skew   ss 112.7, ff 80.2, tt 86.8 ps, limit 100 ps; at ss earliest
        u_store0.u_sram_b.u_macro/clk 404.4, latest u_cfg_decoder.pair_q[37]_reg/CLK 517.1
   PASS core_clk_pins   ss 8.8, ff 16.9, tt 13.1 ps between the four partition pins

The skew inside each partition was 38.7 to 39.0 ps at SS. The tree stage's
estimate of 94.0 ps grew by 18.7 ps to the routed figure, as r19's 80.6 ps
had grown to 98.8 ps. The earliest sink is an SRAM clock pin, whose lead
the routed top holds well beyond the 40 ps of the plan at SS.

A trim of that lead in the top's ECO was tried on this database: each SRAM
clock pin more than 8 ps ahead of its lead took the buffer that brought it
nearest. Four pins took one buffer each, 38 to 43 ps, and the ECO's hold
repair then needed 219 threshold swaps and hold cells at 105 endpoints and
still left 20 hold misses, against 40 swaps, 3 endpoints and none left
without the trim. The lead that the routed top gives the SRAMs is what
their inputs' hold needs at FF, so the trim was dropped.

The distribution of the routed arrivals at SS showed the cause. Each SRAM
pin led its own input registers by about 37 ps, as planned, but the whole
branches of the SRAM pairs 0 and 3, registers and SRAM pins together, lay
about 30 ps before the top's other registers (``u_store0.a_wd_q`` at 441
to 448 ps, the partitions' registers at 458 to 503 ps, the configuration
registers up to 517 ps). The top's ECO now measures each regional gate of
the SRAM pairs and the configuration on the extracted design and puts the
buffer that brings its registers nearest the top's mean ahead of a gate
whose registers are more than 8 ps early, before its setup and hold
repairs (commit 104394c, FLW-0072):

.. code-block:: text

   [INFO FLW-0072] ECO: u_gate_sram0, 172 registers -37.5 ps from the top's mean, -2.0 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram1, 172 registers -9.0 ps from the top's mean, 7.6 ps with 1 buffers ahead of its gate.
   [INFO FLW-0072] ECO: u_gate_sram3, 172 registers -36.8 ps from the top's mean, -1.5 ps with 1 buffers ahead of its gate.
   [INFO FLW-0021] ECO: 7 setup and 32 hold threshold swaps, 0 setup misses left.
   PASS core_clk_skew   ss 72.9, ff 59.7, tt 59.1 ps, limit 100 ps; at ss earliest
        u_store2.u_sram_b.u_macro/clk 443.6, latest u_cfg_decoder.pair_q[37]_reg/CLK 516.5

The ECO, its routing and the final stage were rerun on r22's routed
database at 4 threads, then check-clocks and flat timing.

.. list-table::
   :header-rows: 1

   * - Check on r22's routed top
     - Before
     - After
   * - Drivers without parasitics
     - 7
     - 0
   * - Domain skew at SS, FF, TT
     - 112.7, 80.2, 86.8 ps (limit 100)
     - 72.9, 59.7, 59.1 ps
   * - Flat timing, functional mode at SS: setup, hold
     - not read
     - +2.7 ps, +1.0 ps
   * - Flat timing, hold at FF and TT (both modes)
     - not read
     - +4.2 ps, +3.3 ps
   * - SRAM lead trim alone, hold misses left by the ECO
     - 0
     - 20 (trim dropped)

4 Partition scan_clk pins
=========================

The top's ECO now measures each partition's two clock pins in shift mode on
the extracted design (plan, section 5.2). On r22's routed top it found
partition 3's ``scan_clk`` pin 25.6 ps early and brought it to +0.6 ps
with one buffer; partitions 1 and 2, at -8.5 and -9.1 ps, keep none, since
the smallest buffer would take them further off. Partition 0's pin was
20.9 ps late, inside the window, and a late pin is left to the tree step.

5 Not run
=========

The sign-off runs, the views and the landing checks other than check-clocks
and flat timing were not run on r22's layout.
