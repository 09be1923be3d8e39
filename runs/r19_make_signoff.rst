==========================================
r19 Closure: skew, shift mode and overflow
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 2bd7376 on an empty build folder. Ten minutes in, before any stage
of the top had started, commit 5541f85 was pulled into the clone: the
top's flow constraints had given ``s_axis_tready`` 2.5 ns in shift mode,
which the flow's bound of 941 ps on ``core_rst_n`` also reaches, so the
top's own repair saw a path it could not meet (-1696.6 ps at global route
in probe b3).

The partition was built to GDS and its views, and its sign-off ran beside
the top's build. The top was built to GDS. When the next step of make
signoff started a new make for the top's sign-off, the stamp of the top's
floorplan no longer matched, because every stamp had been written at the
start, before the pull, and the top started again from its floorplan.
That make was stopped in global placement. The stamps were written again
from the checkout, the stages were marked up to date with ``make -t``, and
the top's sign-off (6 jobs) and every own check with its fault target ran
one by one from the same build, as make signoff runs them. The floorplan
and power grid databases of the top had been rebuilt from the same inputs
before the stop; every later database is the first build's.

A checkout must therefore not change while make signoff runs in it. Run
r20 started from a clean clone of its own.

Probes before the run, on r18's layout or on the top rebuilt in a scratch
folder with r18's partition, 8 threads:

- Global route of the top with the tree step of commit e28a2bb: overflow
  46, all of it between x = 140 and 180 um and y = 110 and 117 um, at the
  south edge of the shared logic fence. About 700 unfenced gates stood
  there at 70 to 78% density, against 40 to 55% inside the fence; 336 of
  them connect to schedule registers and 271 to decoder registers (the
  schedule table's read multiplexer and the decoder's output logic). With
  the fence taking every gate fed only from it (1,124 more cells), global
  route ended with no overflow and core_clk setup at +22.0 ps instead of
  -95.4 ps.
- The same tree step put the scan_clk gates of partitions 0 and 3 on nets
  far up the trunk, and their wire held those partitions' core_clk pins
  back by 23 ps (242.0 to 265.0 ps at the tree stage). With the pins'
  spread counted in the choice, those gates sit two buffers up with their
  scan_clk pins 14.0 and 14.4 ps late, and the core_clk pins span 5.6 ps.
- A second leaf trim after the scan gates first read its arrivals with
  scan_mode free and lifted leaves by 400 ps (scan_clk's arrival); it now
  runs in functional mode.
- The new constraints on r18's layout (sign-off ``--only timing,crossings``
  at both levels): the top passed every timing group. A one-period bound
  from ``core_rst_n`` to the synchronizer's stages counted the tester's
  2.5 ns of input delay and missed by 2.7 ns, so the bound stays in
  functional mode. The stages' removal checks from the tester's pin then
  missed by 40 ps (top) and 14 ps (partition) in shift mode, where the
  stages are bypassed and unread; they are false there, with that reason in
  the constraints. The partition failed only hold in shift mode at its
  FIFO crossings (-11.4 ps at FF), the new 25 ps window before its repair.
- r18's shift-mode pin arrivals, flat, at SS and FF: each scan_clk pin
  between 11.7 ps before and 9.8 ps after its core_clk pin, with up to
  16.4 ps more from the late derate on the unshared part (partition 0,
  FF). The window of 25 ps is set from these.

2 Partition
===========

.. code-block:: text

   Placement       62.0% at the floorplan, outline 73.008 x 93.960 um
   Clock tree      hold repair on the new window: scan_clk_fe +9.0 ps (FF)
   Global route    overflow 0
   Detailed route  0 violations after 4 passes, 32 min 31 s (machine shared)
   ECO             35 setup threshold swaps
   Final           setup +6.5 ps (SS), hold +4.8 ps (FF) (flow's view)
   Sign-off        SIGNOFF PASS, 26 checks passed: setup +6.5 ps (SS),
                   hold +4.8 ps (FF, both modes), IR drop 0.33%, 13.12 mW;
                   DRC on 36 of 80 windows

3 Top
=====

.. code-block:: text

   Floorplan       shared logic fence 2,745 cells (1,621 before)
   Clock tree      FLW-0068: inside a partition 42.5 ps, partition pins
                   20.2 ps, top leaves 485.3 to 537.5 ps (52.3 ps), SRAM
                   pins 39.0 ps ahead, domain 80.6 ps (late derate,
                   placement parasitics)
   Global route    overflow 0; core_clk setup +20.1 ps (SS), hold +6.1 ps (FF)
   Detailed route  0 violations after 5 passes, 184,824 um, 22 min 29 s
   ECO             9 setup and 68 hold threshold swaps
   Final           core_clk setup +17.0 ps (SS), hold +4.1 ps (FF)
   Sign-off        SIGNOFF PASS, 28 checks passed: setup +17.0 ps (SS),
                   hold +4.1 ps (FF, both modes), IR drop 0.97%,
                   79.52 mW; DRC on 106 of 528 windows (73,221 markers in
                   18 rules that sign-off does not judge)

4 Own checks
============

.. code-block:: text

   check-cells       partition 99.2% gated, 4.5% SLVT; top 89.3% gated,
                     2.1% SLVT; whole block 98.3% gated, 4.3% SLVT
   check-channels    8.064, 8.016, 7.968 um
   check-clocks      PASS: core_clk skew 98.8 ps (SS), 67.3 (FF), 79.4
                     (TT), earliest u_store3.u_sram_b clock pin 419.9 ps,
                     latest hold_data[118] 518.7 ps; insertion 518.7 ps;
                     inside each partition 40.6 ps; partition pins 8.0 ps
                     apart (SS), 15.9 (FF), 12.5 (TT); dfe_clk 299.2 ps,
                     10.2 ps
   flat-timing       PASS in both modes at SS, FF and TT: functional setup
                     +7.5 ps, hold +4.1 ps (FF); shift setup +363.7 ps,
                     hold +6.1 ps (SS), +4.1 ps (FF), +9.0 ps (TT)
   fault targets     every one failed its damaged input, as it must

5 Before and after
==================

The closure classes, from r18 to r19, at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - core_clk skew over the domain (check-clocks)
     - 254.2 ps
     - 98.8 ps
   * - Partition core_clk pins, earliest to latest
     - 19.7 ps
     - 8.0 ps
   * - Flat timing, shift mode, setup
     - -42.6 ps, 463 endpoints
     - +363.7 ps
   * - Flat timing, shift mode, hold (SS, FF, TT)
     - -1.1, -2.8, -0.7 ps
     - +6.1, +4.1, +9.0 ps
   * - Top global route overflow
     - 119
     - 0
   * - Top core_clk setup at global route
     - -61.6 ps
     - +20.1 ps
   * - Top detailed route
     - 17 passes, 53 min 5 s
     - 5 passes, 22 min 29 s

The domain's skew meets its limit by 1.2 ps. Its two ends are an SRAM
clock pin, placed early on purpose, and the top's hold_data registers
behind their local gate; the top's leaves span more than their 25 ps
(52.3 ps at the tree stage), which the budget of section 5.3 of the design
plan does not allow for, and the margin left for routing was used up.

The bench changes of this round (the partition's own bench, the
overflow run's full-FIFO probe, lint) were not in this run's commit; the
release run, r21, carries them.
