=========================
Mataranka-BF design plan
=========================

1 Design
========

Mataranka-BF is the transmit time-domain beamformer of a 32T32R massive-MIMO
radio unit. The radio's IFFT delivers four layers at 122.88 MSps for one
100 MHz carrier on a 128-bit AXI4-Stream. The block weights and sums them for
sixteen antennas in four front-end groups of four, ramping the weights from
one beam to the next across each cyclic prefix. Two such blocks sit in the
radio SoC, each feeding 16 transmit chains.

The block is built on ASAP7 at 1.0625 GHz (``core_clk`` period 0.941176 ns)
in two levels. The top ``bf_top`` holds the stream input, the configuration
decoder, the beam schedule, the symbol timer, eight 256 x 64 SRAMs with their
weight stores, the broadcast register and the clock root. The hardened
partition ``bf_partition`` serves one antenna group and is placed four times,
``u_part0`` to ``u_part3``.

What is seen at the ports is specified in the interface specification. This
plan covers the units, pipeline, clocking, resets, modes, floorplan and power.

2 Units and sizes
=================

The units are listed below with their planned sizes, which are estimates
until synthesis replaces them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 18

   * - Unit
     - Level
     - Function
     - Planned cells
   * - ``bf_stream_in``
     - top
     - Port register, TREADY pacing, split of sample and configuration beats
     - 600
   * - ``bf_cfg_decoder``
     - top
     - Configuration packets, weight-set buffer
     - 1,500
   * - ``bf_schedule``
     - top
     - Beam table, 14 symbols x 4 groups x 7 bits
     - 1,200
   * - ``bf_symbol_timer``
     - top
     - Slot and symbol tracking, loads, nine gate enable registers
     - 600
   * - ``bf_weight_store`` (x4)
     - top
     - SRAM pair, load and burst arbiter, load bus to one partition
     - 4 x 1,000
   * - ``bf_broadcast``
     - top
     - Broadcast register to the partitions
     - 700
   * - clock, reset, status
     - top
     - Clock mux, regional gates, reset synchronizers, sticky status
     - 400
   * - ``bf_ramp``
     - partition
     - Old, new and working weight sets, 16-step ramp
     - 6,000
   * - ``bf_cmac`` (x N_MAC)
     - partition
     - Pipelined complex multiply-accumulate
     - 2 x 4,500
   * - ``bf_round``
     - partition
     - Round and saturate to 16 bits
     - 600
   * - ``bf_async_fifo``
     - partition
     - 32-entry FIFO to the front end, Gray pointers, per-side reset
     - 4,000
   * - sequencer, front-end side
     - partition
     - Product schedule, output registers, dfe clock mux
     - 1,500

The estimates give about 9,000 cells for the top and 22,000 for each
partition. The first synthesis (run r01) gave 25,524 cells for the partition
with ``N_MAC`` at 2 and 37,802 with 4, and 6,369 for the top without its hold
buffers. ``N_MAC`` is therefore 2, and the planned sizes are corrected to
25,500 cells a partition and 6,400 for the top, about 108,500 placed.
``N_MAC`` is a parameter of
``bf_partition`` (2 or 4, default 2). With 2, each CMAC serves two antennas
and computes 8 products a slot; with 4, each serves one antenna. The slot stays
8 cycles either way. ``N_MAC`` is set to the value whose synthesized partition
comes nearest 22,000 cells; the counts are recorded in the run table. The
sign-off's bench, coverage and mutants elaborate the built value only;
``make bench-nmac4`` runs every run of both benches with each partition
instance at 4, so that the code that 4 switches on is simulated too.

3 Memories
==========

Each group has two ``fakeram_256x64`` macros (16.72 x 42 um, pins on the left
edge on M4) behind the wrapper ``bf_sram_256x64``. Their Liberty view is
typical only, so a 10% derate is applied to them at every corner and figures
that rest on them are estimates. The word layout is given in the interface
specification, section 5.1. A load reads 8 words, SRAM A then SRAM B, one a
cycle, and a burst writes both SRAMs for 4 cycles.

4 Pipeline and latency
======================

A sample is carried through the stages below. Edge ``E`` is its accepting edge
at the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E
     - Port register (``bf_stream_in``)
   * - E + 1
     - Broadcast register, per-partition ``bc_valid`` and ``ctl_active``
   * - E + 2
     - Partition input register
   * - E + 3 to E + 17
     - Ramp lanes, product operands, two multiplier stages, combine,
       accumulate, round
   * - E + 18
     - FIFO write of the whole output sample

The latency from layer input to FIFO write is 18 cycles for every sample,
against the air-interface budget of 20. Assertions in ``bf_top`` (2 cycles)
and ``bf_partition`` (16 cycles) check it on every sample in simulation.

One sample per antenna every 8 cycles gives 1000 / (8 x 0.941176) =
132.8 MSps, against the 122.88 MSps needed. The FIFO is sized in the interface
specification, section 8.4, from the lateness bound of section 3.3.

5 Clocks and gating
===================

5.1 Clocks
----------

The clocks are given in the following table. The three kinds are asynchronous
to each other, and the four dfe clocks to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Targets
   * - ``core_clk``
     - 0.941176 ns
     - Top logic, SRAMs, partition datapaths
     - Insertion at most 600 ps; skew at most 100 ps over the domain and
       80 ps within a partition; partition pins within 25 ps
   * - ``dfe_clk0`` to ``dfe_clk3``
     - 4.069 ns
     - FIFO read side and output registers of one partition
     - Insertion at most 350 ps, skew at most 80 ps
   * - ``scan_clk``
     - 10 ns
     - Every flop, shift mode only
     -

Setup uncertainty is 30 ps on ``core_clk`` and 120 ps on the dfe clocks and
``scan_clk``; hold uncertainty is 10 ps.

5.2 Core clock structure
------------------------

The trunk starts at the ``core_clk`` pin at the centre of the north edge,
passes the scan mux ``u_core_clk_mux`` and reaches a cluster of nine regional
gates (``bf_clock_gate``): one for each partition, one for each SRAM pair and
one for configuration. The symbol timer's nine enable registers stand beside
the gates, each driving its gate directly. The four partition trunks are
matched so that the partition clock pins arrive within 25 ps of each other.
Local enables get gates from synthesis. The test-enable of every gate,
regional or synthesized, is driven by ``scan_en``.

The tree builder builds each gate's own tree below the gate's place as a
leaf of its parent tree, so a synthesized gate's registers arrived about
150 ps after their parent's own registers (run r11). The top's flow
therefore moves each such gate, and each leaf buffer whose registers are
more than 30 ps late, up its parent tree by that lateness, never past
another gate; the regional branches are then brought to one mean arrival
at their entries with delay chains whose last cell is chosen to come
nearest the target, and the top's side is delayed at its root to the
partitions' leaf arrival. Each SRAM clock pin has a buffer beside it:
hung on the bare wire from its pair's tree root, its 25 fF arrived after
its input registers (section 5.3).

Legalization had pushed leaf buffers of the fenced decoder and stores out
of their fences, which left leaf wires up to 40 um long and clock-pin
slews up to 131.8 ps at TT (run r15). Every tree cell that lands inside a
fence now joins that fence before legalization. After the branches are
balanced, a last pass lifts leaves that are late against the top's mean
and delays early leaves that drive only registers, and each SRAM clock pin
is delayed to the mean arrival of its input registers less 40 ps
(section 5.3).

``scan_clk`` enters through a buffer at its port and reaches the scan
mux through repeaters. Inside each partition the ``scan_clk`` pin feeds
only the front-end clock mux, while the core side takes ``scan_clk``
through the top's mux and its partition trunk, and the partition's own
shift mode takes both pins as arriving together. Each partition's
``scan_clk`` pin is therefore driven from the partition's gated clock
through a gate that holds it low in functional mode. The gate stands at the
``core_clk`` pin and joins the trunk net ahead of that pin that brings the
two pins nearest together, early rather than late, without holding the
``core_clk`` pin back. Fed from separate branches, matched at the tree
stage, the pins drifted apart after routing, and the top's derates on the
two paths added to that: the front-end registers missed hold against the
core side by up to 64.1 ps at SS in the flat timing of run r17.

The two pins still differ after routing. In run r18 the ``scan_clk`` pin
arrived between 11.7 ps before and 9.8 ps after the ``core_clk`` pin at SS
and FF, and the late derate on the unshared part of the two paths added up
to 16.4 ps more (partition 0 at FF). The partition's own shift mode
therefore gives its paths between the two sides 25 ps of hold uncertainty
on top of the 10 ps of the clock, so that its repair covers a window of
25 ps either way. Inside the partition, ``scan_clk`` is named
``scan_clk_fe`` on the ``scan_clk`` pin for this.

The top holds its side of that window after routing. In run r19 the
``scan_clk`` pin of partition 3 arrived 32.0 ps before its ``core_clk``
pin at SS, outside the window, although flat timing still met hold. The
top's timing ECO therefore measures both pins of each partition on the
extracted design at SS and, where the ``scan_clk`` pin leads by more than
8 ps, puts a buffer ahead of it, of the size and flavour that brings it
nearest. The pin is held low in functional mode, so the buffer changes
shift timing only. Applied to run r19's routed top, the ECO put one
``BUFx4`` ahead of partition 3's pin, which then arrived between 0.5 and
6.3 ps after its ``core_clk`` pin at SS, TT and FF, with flat timing
unchanged in every mode and corner.

A partition's enable is high while a sample or load for it is in flight or
its activity changes, for four cycles after that, while its ``st_idle`` is
low, while a status event is pending, and while a reset of either of its
sides is not yet acknowledged. The enable registers reset to open, so that
every reset reaches every flop.

5.3 Insertion and skew budget
-----------------------------

The first budget of insertion delay to the partition leaves is below.

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay
   * - Mux and root
     - 100 ps
   * - Regional gate
     - 60 ps
   * - Partition trunk
     - 150 ps
   * - Partition tree
     - 220 ps
   * - Total
     - 530 ps, 70 ps under the limit

The top's leaves are delayed to the same arrival. The domain's skew at SS
is shared out as in the table below, around the mean arrival of the
partitions' registers. The partition pins and the inside of each partition
add up to the partitions' window, the top's registers lie in the middle
of it, and each SRAM clock pin is placed 40 ps ahead of its input
registers, so that the clock leads the data and the SRAM's 50 ps hold need
is met by the tree rather than by about five buffers on each of about 460
inputs. The earliest sink is then an SRAM clock pin, 52.5 ps before the
mean at most, and the latest a partition register, 27.5 ps after it, which
leaves 20 ps of the 100 ps for the change from the tree stage to the routed
layout. The tree step reports each term (FLW-0068) with placement
parasitics and the late derate, which puts its figures about 5% above those
of the routed check.

Routing took more than those 20 ps. In run r22 the tree step estimated
94.0 ps and the routed layout read 112.7 ps at SS, because the branches of
the SRAM pairs 0 and 3 came out about 30 ps before the top's other
registers, with their SRAM clock pins, still 40 ps ahead of them, the
earliest sinks. The top's timing ECO therefore measures each regional
gate of the SRAM pairs and the configuration on the extracted design and
puts a buffer ahead of a gate whose registers lie more than 8 ps before
the top's mean, which moves the whole branch and keeps the SRAM lead. Its
setup and hold repairs follow. Routing those buffers changes the load of
the nets they sit on, and with them the arrival of other branches: on
run r25's database the first round's hold at FF read +4.0 ps on its own
timing and -1.7 ps once its cells were routed, with one branch 4.5 ps
later. A second ECO round therefore extracts the routed result again and
repairs setup and hold only, with no further trims.

.. list-table::
   :header-rows: 1

   * - Term at SS
     - Budget
     - Limit
   * - Registers inside one partition, earliest to latest
     - 40 ps
     - 80 ps
   * - The four partition ``core_clk`` pins, earliest to latest
     - 15 ps
     - 25 ps
   * - The top's registers, earliest to latest
     - 25 ps
     -
   * - Lead of each SRAM clock pin on its input registers
     - 40 ps
     -
   * - Domain, earliest sink to latest (SRAM pin to partition register)
     - 80 ps
     - 100 ps

The terms measured on the release layout (run r31) are set beside the
budget below. The tree step's figures (FLW-0068) use placement
parasitics and the late derate. The routed ones are nominal at SS, from
check-clocks on both levels' final netlists and SPEF timed flat, and
for the top's registers and the SRAM lead from the top's final database
and SPEF alone.

.. list-table::
   :header-rows: 1

   * - Term at SS
     - Budget
     - Limit
     - Tree step
     - Routed
   * - Registers inside one partition
     - 40 ps
     - 80 ps
     - 41.9 ps
     - 40.0 ps
   * - The four partition ``core_clk`` pins
     - 15 ps
     - 25 ps
     - 15.9 ps
     - 4.4 ps
   * - The top's registers
     - 25 ps
     -
     - 69.8 ps (471.6 to 541.3 ps)
     - 84.2 ps (445.6 to 529.8 ps)
   * - Lead of the SRAM clock pins on the top's mean
     - 40 ps
     -
     - 40.8 ps
     - 15.1 to 49.9 ps (pins at 444.9 to 479.7 ps)
   * - Domain, earliest sink to latest
     - 80 ps
     - 100 ps
     - 90.8 ps
     - 84.8 ps

The top's own registers take more than three times their budget and
set the domain's figure nearly alone: its latest sink is a top register
(``u_store3.wr_req_reg``, 529.8 ps) and its earliest an SRAM clock pin
(``u_store2.u_sram_b``, 444.9 ps), 0.7 ps before the top's earliest
register (``beat_data[77]_reg``). Inside each leaf
the registers lie within 2 ps of each other, so the spread lies between
leaves. The last trim delays an early leaf only where its buffer drives
registers alone, and 25 of the 34 leaves more than 12 ps before the
top's mean also drive a dummy load that the tree builder adds for
balance (``clkload``), so the trim leaves them early. At the late end, 17
of the 25 leaves more than 12 ps after the mean lie below a synthesized
gate inside a regional branch, where a lift stops at the nearest gate,
and the latest is a single register behind the configuration gate,
reached through a wire buffer of the resizer. The domain still meets
100 ps because every partition register and SRAM pin lies inside the
top's window: the partitions' registers arrive between 451.4 and
494.5 ps at SS. No change to the tree was made for this
release.

5.4 Gate enable timing
----------------------

A regional gate samples its enable at its own clock pin, about 100 ps after
the root. The enable comes from a register clocked at a leaf (about 530 ps),
so the path has 941 - 430 - 30 (uncertainty) - 57 (ICG setup at SS) - 22
(OCV) = 400 ps for the register's clock-to-output (about 80 ps) and the wire.
The enable registers must therefore lie within a few tens of microns of their
gates.

6 Resets
========

Every domain has its own ``bf_reset_sync`` at each level, asserting
asynchronously and releasing after two edges. All other flops use the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. In scan mode each synchronizer passes its input straight
through.

In functional mode ``core_rst_n`` reaches only the top's synchronizer,
and each partition's ``core_rst_n`` pin is driven from the top's second
stage. One core period (941 ps) bounds the reset to the stages it
releases. The partition keeps 560 ps of it from its pin to its own stages,
and the top's repeated branch of strong buffers from its synchronizer's
output to each partition pin takes up to 381 ps.

In shift mode each synchronizer passes ``core_rst_n`` straight through,
so the tester's pin reaches the synchronous reset logic of every flop in
both levels, the synchronizers' own stages and ``s_axis_tready``. While
the chains shift, ``scan_en`` holds every scan flop's scan input selected,
so the reset logic in front of the D pins captures nothing, and the
synchronizers' stages are bypassed and reach no output. The tester drives
``core_rst_n`` like the stream inputs, on ``scan_clk`` and at most 2.5 ns
after its edge. Both levels therefore
time it in shift mode as an input of ``scan_clk`` with that budget (3.0 ns
at the partition pin, as for the partition's other inputs), against the
10 ns period, and ``s_axis_tready`` has the shift outputs' 2.5 ns. The
bound of one core period, which runs r17 and r18 carried over from
functional mode, missed by 118.3 ps and then 42.6 ps at SS in flat timing
on paths that cannot fail while the chains shift. The flow's own
constraints time both modes together and keep the bound of 941 ps at the
top and 560 ps in the partition on every path of ``core_rst_n``, which is
stricter than either mode needs.

.. list-table::
   :header-rows: 1

   * - Path of ``core_rst_n``
     - Functional mode
     - Shift mode
   * - Port to the top's synchronizer stages
     - 941 ps
     - ``scan_clk`` input, 2.5 ns budget
   * - Top's second stage to each partition pin
     - up to 381 ps (repeated branch)
     - not a path (bypass)
   * - Partition pin to its synchronizer stages
     - 560 ps
     - ``scan_clk`` input, 3.0 ns budget
   * - Port through both bypasses to every flop and ``s_axis_tready``
     - not a path (case analysis)
     - ``scan_clk`` input, 2.5 ns budget

The minimum lengths in the interface specification are derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Longest path it must clear
     - Length needed
   * - ``core_rst_n``
     - Enable register reset (1 edge), gate opens (1 edge), partition
       control flops reset (1 edge); FIFO read side sees the write side's
       reset through 2 dfe stages and clears at the next dfe edge
     - 3 core cycles and 4 dfe cycles (16.3 ns); 32 core cycles (30.1 ns)
       are specified
   * - ``dfe_rst_n<g>``
     - Read side clears at the first dfe edge; the top's 2-stage
       synchronizer, the enable register and the gate (4 core edges), then
       the write side's 2-stage synchronizer and pointer reset (3 core
       edges)
     - 7 core cycles (6.6 ns); 8 dfe cycles (32.6 ns) are specified

7 Modes
=======

There are two modes. ``func`` has ``scan_mode`` and ``scan_en`` at 0, with
``core_clk`` and the four dfe clocks. ``shift`` has both at 1, with
``scan_clk`` on every flop through the clock muxes and every gate open. The
scan chains are full scan with one clock domain per chain, none ending on a
synchronizer's first stage. Each partition has three chains on its core side
and one on its front-end side; the top has two. The flops of the reset
synchronizers have an asynchronous reset and no scan twin, so they stay out
of the chains.

The partition's timing views are written in functional mode, so at the top
they clock the front-end registers from the ``dfe_clk`` pin. In shift mode
those registers take ``scan_clk`` from the partition's ``scan_clk`` pin
instead. The top's shift constraints therefore put a copy of ``scan_clk``
on each ``dfe_clk<g>`` port, ``scan_clk_fe0`` to ``scan_clk_fe3``, whose
source latency is the arrival of ``scan_clk`` at that partition's
``scan_clk`` pin less the port's own delay to its ``dfe_clk`` pin. The
front-end outputs keep their shift budget against ``scan_clk``.

Every path between ``core_clk`` and a dfe clock is bounded, never cut by clock
groups: the Gray pointers, the FIFO storage to the read-side register and
every synchronizer input carry ``set_max_delay -ignore_clock_latency`` of one
``core_clk`` period with ``set_false_path -hold``.

The FIFO storage paths, from ``u_fifo.entry`` to ``fe_data``, are held
only by the one-period bound in both sign-off modes. Functional mode gives
them a hold false path, and in shift mode, with ``scan_en`` held at 1,
the capturing flop's checks at D are conditioned off and the timer finds
no path. Their hold cells come from the flow's own constraints, which time
both modes together with ``scan_en`` free. There the core side launches on
``scan_clk`` through the ``core_clk`` pin and the front-end side captures
on ``scan_clk_fe`` through the ``scan_clk`` pin and the front-end tree,
about 47 ps later at FF on the paths below, with 35 ps of hold uncertainty (the clock's 10 ps
and the 25 ps window of section 5.2). On the release layout (run r31) the
worst bounded path, ``u_fifo.entry[3][43]_reg`` to ``fe_data[43]_reg``,
carries five ``BUFx2`` hold cells and keeps 31.8 ps of the bound
at SS in the partition's sign-off, while its hold in the flow's
constraints reads +275.2 ps at FF, so the cells are more than that check
needs on the final layout. Which repair stage placed them was not traced.
A faster core clock shortens the bound, so this margin is the first that
it takes on these paths.

In flat timing of both levels in functional mode, the timer's check of
register clocks listed all 416 front-end registers as clocked by more than
one clock (run r29). Every arrival there is of ``dfe_clk<g>``: the second
clock came through the gate that drives each partition's ``scan_clk`` pin,
which ``scan_mode`` holds low in this mode. The count fell to none only
when those four gates were disabled before the constraints were read,
since the constraints take the mean clock arrival and so build the clock
network early. Flat timing therefore disables them in functional mode,
and its slacks are unchanged (run r29's layout).

The timer's check of the constraints also lists the input ports that have
no input delay: six in functional mode and five in shift mode on the
release layout (run r31). ``make flat-timing`` names them on its
``constrained`` line. None of them is a data input that a clock times,
for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Port
     - Mode
     - Reason
   * - ``core_rst_n``
     - functional
     - Asserted asynchronously. Its paths to the top's synchronizer are
       bounded by ``set_max_delay -ignore_clock_latency`` of one core
       period, without a hold check (section 6). In shift mode the tester
       drives it on ``scan_clk``, and there it has an input delay.
   * - ``dfe_rst_n0`` to ``dfe_rst_n3``
     - both
     - Asserted asynchronously. In both modes their paths are bounded to
       one core period in the same way, without a hold check.
   * - ``scan_clk``
     - functional
     - The port of the shift clock, which has no clock in this mode.
       ``scan_mode`` at 0 holds the clock muxes on ``core_clk`` and the
       partitions' ``scan_clk`` pins low.
   * - ``core_clk``
     - shift
     - The port of the functional clock, which has no clock in this mode.
       ``scan_mode`` at 1 turns the clock muxes to ``scan_clk``.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes,
and each ``dfe_clk<g>`` port carries a clock in both (``scan_clk_fe<g>``
in shift mode), so none of them is listed. The check names these ports
but does not fail on them, so a port that lost its input delay would be
listed with them and would not fail flat timing.

8 Floorplan
===========

8.1 Partition
-------------

The partition was first planned at about 64 x 83 um, from 22,000 cells at
62% starting utilization. It is sized from its synthesized area with scan
flops, so that the utilization at the floorplan is 62%, since the radio SoC is
priced for volume. With 25,500 cells this gave an outline of 73.0 x 94.0 um
(run r03), and with the 32-entry FIFO and 29,500 cells 81.6 x 104.8 um
(run r33). Data flows north to south. The
broadcast, load, control and status pins are on the north edge with
``core_clk`` at its centre. The front-end pins ``fe_data``, ``fe_valid``,
``dfe_clk`` (in the middle of them) and ``dfe_rst_n`` are on the south edge.
The weights and CMACs lie in the north half. The FIFO and the front-end
logic have no region of their own and are placed by their connections, the
FIFO over the south half and the front-end registers along the south edge
beside their pins. A band that held the 32-entry FIFO at 62% left the rest
of the core at 71% before repair and did not route (run r33, design review
C20). The partition routes on M2 to M6
and keeps its supply at or below M6, with power pins on M6.

8.2 Top
-------

The outline is a rectangle near 2:1. Its width holds four partitions and
three channels of 8 um with the core margins, and its height one partition,
the north band (about 50 um) and the margins. The first estimate was
292 x 146 um; with the partition at 73.0 x 94.0 um the die was
320.5 x 148.5 um (run r04), with the wider broadcast band of section
11.1 320.544 x 156.600 um (run r11), and with four rows for the front-end
port buffers below the partitions 320.544 x 159.840 um (run r12). The
32-entry FIFO's partition makes it 355.104 x 170.640 um (run r33).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South row
     - ``u_part0`` to ``u_part3`` from west to east, channels under 10 um,
       each directly above its own front-end pins on the die's south edge
   * - North band, above partition g
     - SRAM pair of group g, the two macros facing each other, with the
       weight store between them
   * - North band, centre
     - Stream ports, ``core_clk`` and ``core_rst_n`` pins; stream input,
       decoder, schedule and timer between pairs 1 and 2; scan ports
       beside them
   * - Between band and row
     - The 128-bit broadcast, running east and west and dropping into each
       partition's north edge across the partition trunks; in its middle
       a 6 um column with the clock mux and the regional gates with their
       enable registers, so that the broadcast logic can spread beside it
       (run r13)
   * - Below the row
     - Four rows for the front-end port buffers, each under the partition
       pin it buffers

The top routes signals up to M7.

9 Power grid
============

The partition has M1 and M2 rails under the rows and M5 and M6 straps, with
its power pins on M6. The top adds an M8 and M9 mesh, joined to the
partitions' M6 pins and to the SRAMs' M4 rails through the lower straps. The
static drop limit of 3% per rail is shared out as 1% for the partition and 2%
for the top, because the drops of the two levels add. Each SRAM is counted at
3 mW while accessed.

The top's M7 straps are 0.544 um wide every 10.8 um and cross the
partitions, joined to their M6 pins. With M8 and M9 1.6 um wide every
20 um the top read 2.51% on VDD (run r15), most of it in the thin M9. M8
and M9 are now 1.9 um wide every 10 um, just under their width limit,
with each bump point on an M9 strap of its own net and a V8 array of that
net under it; an estimate of that grid with the partitions at their own
power read 0.97% on both rails (r17).

10 Targets
==========

The targets of the design are listed below; the README gives the measured
figures against them.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup and hold
     - SS, 0.63 V, 100 C with 5% OCV; hold at FF too
   * - Layer input to FIFO write
     - At most 20 core cycles (18 planned)
   * - Throughput
     - 132.8 MSps per antenna accepted
   * - Core clock insertion, skew
     - 600 ps; 100 ps domain, 80 ps partition, 25 ps at partition pins
   * - Dfe clock insertion, skew
     - 350 ps; 80 ps
   * - Gate enables
     - One cycle from the symbol timer's register
   * - Flops behind clock gates
     - At least 85%
   * - SLVT cells
     - At most 35%
   * - Static IR drop
     - 1% partition, 2% top (3% per rail)
   * - Partition utilization at start
     - 62%

10.1 Setup limits
-----------------

The worst setup path of each level in functional mode at SS sets where a
faster speed grade must start. The figures below are from the release
layout (run r31).

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Worst path and what limits it
   * - Partition
     - +10.9 ps
     - The CMAC's first multiplier stage, from an operand register
       (``op_xi``) through two fanout buffers of 25 and 48 loads and 14
       gates of the partial-product adder to ``pp_ii``: 867 ps of data in
       the 941 ps period. The capture register's leaf arrives 28.8 ps
       before the launch register's. A faster clock needs the
       partial-product sum split over two stages or the operand's fanout
       cut by duplicating the register.
   * - Top
     - +1.4 ps
     - The enable of a synthesized clock gate of the symbol timer, from
       ``u_symbol_timer.symbol_q[0]_reg`` through nine gates of the load
       request logic to the gate's ``ENA``. The gate was lifted up the
       trunk, so its clock pin arrives 159 ps before the launching leaf's
       (354 against 514 ps), and the gate's own setup takes 78 ps more.
       This is the hazard of section 5.4 on a synthesized gate. A faster
       clock needs that enable registered beside the gate, or the gate
       left lower in its tree.

11 RTL freeze
=============

The RTL is frozen at commit 62b170a. Its last changes were the FIFO's
drain through a short stop and the start threshold of 8 entries (second
review, S6 and S7), each from a failing bench run. Later RTL changes need a
reason from a report, a review or a failing test. Since the freeze the top
drives each partition's ``scan_clk`` pin from the partition's gated clock
through a gate that holds it low in functional mode (section 5.2), from
the flat timing of run r17 in shift mode and the partition's power check
of run r18. The bench covers 99.1% of
the partition's lines and 99.2% of its branches, and 99.5% and 99.6% of the
top's, by the sign-off coverage check.

11.1 Outline at 62% utilization
-------------------------------

The partition's core keeps the planned aspect ratio of 83 to 64. Its area
is the synthesized logic, each flop counted as its scan twin, together with
the taps, divided by 0.62. The width is rounded up to four sites and the
height to two rows, and a margin of 1.08 um is added on each side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Logic and scan flops at the floorplan
     - 5,024 um2 (29,509 instances)
   * - With taps and end caps
     - 5,061 um2
   * - Core
     - 79.488 x 102.600 um, 8,155 um2, 62.05% utilization
   * - Partition die
     - 81.648 x 104.760 um, 8,553 um2

The top's width holds the four partition outlines, three channels of 8 um
between them and its core margins. Its height holds a strip of 3.24 um
below the partitions (four rows for the front-end port buffers and the
2 um macro halo), one partition, a band of 16.2 um for the broadcast, the
SRAM height of 42 um and the margins. The band was 8.1 um until global
routing overflowed there (run r09). Without the strip the port buffers
went to the channels and their wires overflowed the 2 um under
partitions 0 and 3 (run r12 probe).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Top die
     - 355.104 x 170.640 um, 60,595 um2 (2.08 to 1)

These figures are from the floorplans of run r33.
