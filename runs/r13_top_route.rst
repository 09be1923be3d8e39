==============================
r13 Top routed to GDS
==============================

1 Run
=====

The top from floorplan to GDS, 8 threads, with the partition of r08 after
its port-buffer ECO (section 3). The stages up to detailed routing ran on
commit 31e4283's scripts in a scratch folder and were copied into the
build folder; the ECO, the final stage and the GDS ran there with ``make
gds-top`` on commit 4ef7ddf, whose SDC adds the port budgets of the other
mode (r15). The stages before the ECO did not run with those budgets: they
were marked up to date, and the ECO repaired the hold misses they bring.
Synthesis of the top was not repeated: run again with the partition's
final views, it wrote the same netlist byte for byte. The
stages from the floorplan to detailed routing read the partition's views
of its first port-buffer ECO, whose pins are the same and whose arcs differ
by the partition's later threshold swaps; the ECO, the final stage and
sign-off read its final views.

Two probes came before it:

- probe A, the tree database of r12 routed with five congestion
  iterations and overflow allowed: overflow 704, wire 261,806 um; after
  repair on its parasitics core_clk setup -5.1 ps and hold -0.6 ps (FF),
  42 slew misses. Detailed routing then fell slowly (7,406, 3,557, 3,287,
  2,585, 2,280, 1,978 violations in its first six iterations, about 7
  minutes each) and was stopped;
- probe B, the flow from the floorplan with a 6 um clock-root fence in the
  band's middle instead of one across its whole middle, routed as A:
  overflow 145, wire 229,749 um. Its layout picture had shown the
  broadcast logic packed into two wedges beside the wide, nearly empty
  fence (7 um2 of cells in 336 um2), where the overflow lay. Probe B at 4
  threads and this run at 8 gave the same figures up to global routing.

2 Result
========

.. code-block:: text

   Clock tree      484 hold buffers after the tree (536 in r12); core_clk
                   setup +29.5 ps (SS), hold -1.1 ps (FF), placement estimates
   Global route    overflow 145 after five iterations, 229,749 um, 3 min 45 s
                   with repair; repair_design 141 slew misses, 89 buffers;
                   setup -129.8 ps before repair_timing, +6.2 ps after;
                   at the stage's end setup -19.4 ps, hold -15.4 ps (one
                   scan input that hold repair left), 22 slew misses
   Detailed route  0 violations after 15 iterations (4,987 after the
                   first), 217,928 um (M2 30,731, M3 50,257, M4 44,169,
                   M5 36,693, M6 45,789, M7 10,286), 39 min 54 s
   Extraction      core_clk setup -68.7 ps (TNS -483.1 ps), hold -21.8 ps
                   (FF), 83 slew misses before the ECO (SDC of 2680dc9)
   ECO             55 setup and 65 hold threshold swaps, 21 hold cells at
                   18 endpoints (the partitions' dfe_clk scan inputs, the
                   stream inputs in shift mode, two scan inputs); routed
                   in 7 passes to 0 violations
   Final           core_clk setup +9.4 ps (SS), hold +2.2 ps (FF); scan_clk
                   hold +0.6 ps (FF); 82 slew misses (flow's view)

The first ECO, on the SDC of 2680dc9, made 55 setup and 6 hold swaps and
2 hold cells; its GDS was the input of the first top sign-off run (r15).

3 Partition port-buffer ECO
===========================

The partition of r08 was taken from its routed database through the new
port-buffer stage: scan_out[3] got its buffer (33.4 um from the port after
legalization), and the router's first pass left 4 violations, none after
the second. The timing ECO that follows it made 9 setup and 4 hold swaps:
setup +1.5 ps (SS), hold +3.7 ps (FF) and +4.2 ps (SS); before, with the
buffer routed after the swaps, sign-off had read -0.15 ps of hold in shift
mode at SS.
