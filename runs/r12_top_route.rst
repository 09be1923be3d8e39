==============================
r12 Top to GDS
==============================

1 Run
=====

``make route-top gds-top`` on commit be8a61f with the partition of r08 and
its views, 8 threads. The stages up to the repair after the clock tree ran
from the same scripts in a scratch folder at 8 threads and were copied in;
global routing, detailed routing, the ECO, the final stage and the GDS ran
in the build folder. Three probes on the way decided the scripts of
be8a61f; each stopped after five global-route iterations:

- probe A (clock changes only, floorplan of r11): hold buffers 2,583 ->
  503, overflow 4,499, almost all of it under partitions 0 and 3 on the
  south edge (M2, M3), where the front-end port buffers had gone to the
  channels and their wires ran in the 2 um below the partitions;
- probe B (four rows below the partitions, shared fence above the band):
  overflow 194, but with global-route parasitics the schedule table's write
  paths missed setup by up to 785 ps, since only the registers kept their
  module's name and their write gates stayed in the band;
- probe C (each fenced register's D-input gate fenced with it, clock mux
  and regional gates in the band's middle): overflow 662, setup WNS
  -118.9 ps and hold WNS -35.4 ps on global-route parasitics before repair.

A fourth probe with SRAM pairs 1 and 2 moved 10 um apart read overflow
1,988 and setup -226.2 ps, and was not taken.

2 Result
========

.. code-block:: text

   Floorplan       die 320.544 x 159.840 um; partitions at y = 5.4 um;
                   make check-floorplan: every rule passes, no row within
                   2 um of a macro, channels 8.064, 8.016, 7.968 um
   Clock tree      17 local gates and 9 late leaves lifted; partition pins
                   252.5 to 255.0 ps at SS; top leaves 1.8 ps from the
                   partitions' leaves; 536 hold buffers after the tree;
                   core_clk setup WNS +2.3 ps (SS), hold +6.0 ps (FF) on
                   placement estimates
   Arrivals        top registers 466.1 to 569.2 ps at SS; partition pins
                   252.4 to 255.7 ps, partition flops about 502 ps on average
                   (placement estimates)
   Global route    overflow 0 after about 40 congestion iterations (20 min)
   On its parasitics
                   repair_design: 370 slew and 29 capacitance misses,
                   755 buffers, legalization up to 60.8 um
                   setup WNS -2,363.7 ps (840 endpoints) before repair,
                   -1,143.2 ps (746) after; hold WNS -408.9 ps before,
                   -360.5 ps after (RSZ-0064)
   Stopped         still in the last incremental reroute when the session
                   ended, close to three hours into the stage; no detailed
                   routing

A separate global route of the same tree database (eight iterations,
overflow allowed, no repair) read -153.5 ps of core_clk setup at SS and
-8.3 ps of hold at FF. Its worst setup path:

.. code-block:: text

   u_cfg_decoder.word_q[0]_reg/CLK          545.2   launch, cfg_clk tree
   place2330/Y   BUFx5    fanout 49  46.4 fF     751.2
   u_cfg_decoder.wr_word[89] AO21x2  44.8 fF, slew 356.0  1408.9
   u_store0.b_wd_q[41]_reg/D                1541.3
   capture: u_gate_sram0.u_icg/GCLK  22.9 fF, slew 185.7
            u_gate_sram0_drive/Y              1312.4
   slack                                    -153.5

A third global route of the same database, run to convergence without
the repair (50 iterations allowed, 4 threads), reached no overflow and
read -2,690.1 ps of setup and -445.1 ps of hold on its parasitics. So it
is not the repair but the routes that resolve the congestion that cost the
top its slack: the eight-iteration route, which leaves overflow, reads
-153.5 ps, and the converged one, whose nets detour round the crowded
middle of the band, reads -2.7 ns. The converged routes hold 349,012 um
of wire, against 262,049 um after five iterations in probe C.

The same separate route, on the tree's database and on a copy whose
repair after the tree used slew and load margins of 30% instead of 10%:

.. code-block:: text

                      slew or load misses   setup WNS SS   hold WNS FF
   margins 10%        340                   -153.5 ps      -8.3 ps
   margins 30%        203                   -234.3 ps      -19.6 ps

The larger margins leave fewer misses for the repair after global routing
but read worse timing, so they are not taken as they stand. The next round
has to find which nets the converged route takes round the band's middle
(the guides of the stage hold them) and give that traffic room before
global routing, and shorten the two nets of the worst path: the SRAM pair
gates' outputs, which cross the band from its middle, and the decoder's
write word.

3 Not done
==========

Detailed routing, GDS, extraction and sign-off of the top in both modes,
flat timing and the whole-domain clock report from final netlists.
