=================================
Mataranka-BF integration notes
=================================

1 Placement in the SoC
======================

Two Mataranka-BF blocks sit in the radio SoC, each between one IFFT and four
front-end groups. ``bf_top`` is a hard macro of 355.104 x 170.640 um that
holds four copies of the partition ``bf_partition`` and eight 256 x 64 SRAMs.
The layer stream, ``core_clk``, ``core_rst_n``, the status outputs and the
scan ports leave from the centre of the north edge. Each front-end group,
with its ``dfe_clk<g>`` and ``dfe_rst_n<g>``, leaves from the south edge
directly below its partition. The IFFT must abut the block, because the
stream's input and output budgets are 380 ps each against a 941 ps cycle.

The block routes signals up to M7 and covers M1 to M9 with its own wiring
and power mesh, so the SoC routes nothing across it. Its supply pins are
the M9 straps (section 5).

2 Views
=======

2.1 Files
---------

``make views`` writes every view of both levels from their final databases
into ``build/bf_top/views`` and ``build/bf_partition/views``. The partition's
views are needed only to time or inspect the block below its own pins. The
files of ``bf_top`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents and how it is written
   * - ``bf_top.gds``
     - The final stream, with the partitions' GDS merged in. The SRAMs are
       empty cells, to be replaced by the SRAM's own layout.
   * - ``bf_top.lef``
     - Abstract from the routed database (``write_abstract_lef
       -bloat_occupied_layers``), with M1 to M9 obstructed over the outline.
       The supply pins keep their M9 straps alone.
   * - ``bf_top_ss.lib``, ``bf_top_tt.lib``, ``bf_top_ff.lib``
     - Setup view of one corner (``write_timing_model``). Both views of a
       corner are written in one OpenSTA session at one thread with that
       corner alone, from the final netlists and SPEF of both levels timed flat and the
       SRAM's model. Written in functional mode with ``scan_en`` free,
       without driving cells, port loads or source latency.
   * - ``bf_top_ss_min.lib``, ``bf_top_tt_min.lib``, ``bf_top_ff_min.lib``
     - Hold view of the same corner, the setup view with every
       clock-to-output table moved to the earliest arrival at its output.
   * - ``bf_top.v``
     - Final netlist without fill cells. The partitions are instances of
       ``bf_partition``, whose netlist is ``bf_partition.v``.
   * - ``bf_top_ss.spef``, ``bf_top_tt.spef``, ``bf_top_ff.spef``
     - Parasitics of the top's own nets. ASAP7 has one set of extraction
       rules, so the three files hold the same extraction. The partitions'
       nets are in ``bf_partition_<corner>.spef``, read once for each copy.
   * - ``bf_top_func_<corner>.sdc``, ``bf_top_shift_<corner>.sdc``
     - The constraints of each mode as the timer reads them on the final
       layout at that corner, written with ``write_sdc``.

The project's constraint files are Tcl that measures the layout: each port
budget counts from the register nearest the mean clock arrival, and in
shift mode each ``scan_clk_fe<g>`` takes its source latency from the tree.
They also source the sign-off tool's own procedures. A copy of them with
the sourced files inlined would therefore still need the layout and those
procedures, so the views hold the resolved constraints instead. These name
the reference register of every budget and give each latency as a number,
so they are read with the netlist and SPEF. In shift mode the latencies
were measured with ``SE`` held at 0 on every clock gate, because OpenSTA
passes no rising edge through a gate whose ``SE`` is held at 1.

2.2 Use
-------

The timing views hold the block's clock insertion as clock tree paths on
``core_clk`` and ``dfe_clk<g>``, which a timer counts only for a propagated
clock. With an ideal clock at the block's pins OpenSTA takes them out, and
the ``core_clk`` arcs then move by the view's clock tree path, 415.4 to
570.9 ps in the SS view of run r34. The SoC must therefore time the block
with propagated clocks.

The SoC must read both views of a corner, the setup view for late paths
and the hold view for early ones (in OpenSTA ``read_liberty -max`` and
``read_liberty -min``). The setup view alone holds the latest
clock-to-output value for both checks. At ``s_axis_tready`` its rising
value lies 143.6 ps after the hold view's in the SS views of run r34, so
hold read from the setup view alone is that much optimistic there.

``write_timing_model`` writes nominal arcs, whatever derates the session
holds, so the SoC derates the block as a whole. Its setup and hold
constraints are single values, taken for a sharp edge at the pin, so the
SoC must drive every input with a fast edge or time the block flat. The
output arcs hold no external load, and the SoC adds its own at each pin.

Shift mode and any path inside the block must be timed from the netlists
and SPEF with the constraints of section 2.1. That flat timing reads the
SRAM's typical model at every corner with a 10% derate on the SRAM's
arcs, so its figures for paths through an SRAM are estimates.

2.3 Read back
-------------

``make views-check`` reads every view back. The results below are those
of release 1.1's layout (run r34). ``make views-check-fault``
repeats four of the checks on damaged inputs, where each must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Read back into, and result
     - Not checked
   * - GDS
     - KLayout: one top cell of the level's name, its extent equal to the
       LEF's outline, and at the top four ``bf_partition`` and eight
       ``fakeram_256x64`` instances. Both levels pass.
     - Shapes and layers, which sign-off's DRC and LVS judge on the same
       stream.
   * - LEF
     - OpenROAD with the technology LEF and the level's final database:
       outline, every signal pin's direction and shapes against the
       database, pin sides as the floorplan gives them, supply pins on M9
       (top) and M6 (partition) only, every bump point of section 5.1 on
       an M9 shape of its own net, and obstructions from M1 to the supply
       layer. Both levels pass.
     - Antenna data, which the abstract does not hold. The pins against the
       GDS.
   * - Liberty
     - OpenROAD, with two copies of ``bf_top`` from the LEF and the setup
       and hold views of one corner linked in a wrapper and placed side by
       side. Ten arcs of the first copy are compared with the flat timing
       of the same corner from ``bf_top.v``, ``bf_partition.v`` and their
       SPEF, both sides nominal, with the port loads of the top's base
       constraints (5 fF, 10 fF at the front-end outputs) and within 10 ps
       wanted. Results in table 2.
     - Every other arc, the edges at the outputs, the views' pin
       capacitances, leakage and power, and shift mode, which has no view.
   * - Netlist and SPEF
     - OpenSTA in the flat comparison above: every leaf cell linked to a
       model, every loaded driver of each corner annotated.
     - The netlist against the GDS, which sign-off's LVS does on its own
       copy.
   * - SDC
     - OpenSTA, each file onto its level's netlist and SPEF of the same
       corner, the top with the partitions' and SRAM's views, stopping on
       any object that the file names and the netlist lacks. All twelve
       files pass, and the worst setup and hold slack read with them equals
       the sign-off's at both levels, in both modes and at every corner,
       to 0.1 ps.
     - Whether the timers of the SoC read the files as OpenSTA does.

The arcs compared at each corner are listed below with the view's slack
less the flat slack, in ps, at zero delay outside the block (run r34).

.. list-table:: Table 2, view less flat timing, setup and hold slack (ps)
   :header-rows: 1

   * - Port
     - Clock
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``s_axis_tdata[0]``
     - ``core_clk``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``s_axis_tvalid``
     - ``core_clk``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in[0]``
     - ``core_clk``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in[2]``
     - ``core_clk``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in[5]``
     - ``dfe_clk0``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``s_axis_tready``
     - ``core_clk``
     - +2.4
     - -2.5
     - +2.2
     - -2.2
     - +2.3
     - -2.3
   * - ``stat_overflow[0]``
     - ``core_clk``
     - +1.5
     - -1.5
     - +1.2
     - -1.3
     - +1.2
     - -1.3
   * - ``scan_out[2]``
     - ``core_clk``
     - +1.3
     - -1.4
     - +1.3
     - -1.3
     - +1.4
     - -1.4
   * - ``fe0_data[0]``
     - ``dfe_clk0``
     - +0.6
     - -0.7
     - +0.6
     - -0.7
     - +0.6
     - -0.7
   * - ``fe3_valid``
     - ``dfe_clk3``
     - +0.6
     - -0.6
     - +0.6
     - -0.6
     - +0.6
     - -0.6

All ten arcs agree within 10 ps at every corner: the inputs to the
report's 0.1 ps, and the outputs within 2.5 ps. A view applies an external
load at the output of the port's driver, while flat timing applies it at
the far end of the wire to the pin, so the port buffer stage puts a buffer
beside every output port whose driver stands more than 20 um away (design
review C10). The check compares ten arcs; the port buffer stage puts every
other output's driver within 20 um of its pin as well, but their arcs were
not compared.

The views are written from both levels' netlists and SPEF timed flat, not
from the top's netlist with each partition as its own view. A partition's
view takes its input checks and output edges for a sharp edge at its pins,
where the top's wires deliver slow ones, so a top view built on it misses
flat timing at the top's pins. No view session holds a port load or a
driving cell: the top's session skips them while it reads the top's
constraints, and the partition's constraints set them only outside the
view sessions. A load set and later moved aside would stay in the arcs
that ``write_timing_model`` writes, because the parasitics reduced at the
first timing keep it.

No port of ``bf_top`` reaches an SRAM pin before its first register or
after its last one (checked at each corner in run r34), so no arc of the
views rests on the SRAM's typical model.

2.4 Checks of ``scan_en``
-------------------------

In each of the top's six Liberty views of run r34, ``bf_top_ss.lib``,
``bf_top_tt.lib``, ``bf_top_ff.lib`` and their hold views
``bf_top_<corner>_min.lib``, ``scan_en`` has one setup and one hold
check against each functional clock: ``core_clk`` and ``dfe_clk0`` to
``dfe_clk3``. None names ``scan_clk``. A hold view is its setup view with
only the clock-to-output tables moved, so its checks at ``scan_en`` are
those of the setup view.

The views are written in functional mode (``bf_top_func.sdc``, with
``scan_mode`` held at 0), with ``scan_en`` left free so that the scan
input checks stay in. In the final netlists of run r34, ``scan_en``
reaches 30,677 endpoints, the ``SE`` pin of every scan flop and of every
clock gate of both levels. With ``scan_mode`` at 0 the clock muxes pass
``core_clk`` to the top and to each partition's core side and
``dfe_clk<g>`` to partition g's front end, which gives the checks below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Level
     - ``scan_en`` reaches
     - Clock in functional mode
   * - ``bf_top``
     - 2,007 scan flops and 30 clock gates (the nine regional gates and 21
       synthesized ones)
     - ``core_clk``
   * - Each partition ``u_part<g>``, core side
     - 7,015 scan flops and 37 clock gates
     - ``core_clk``
   * - Each partition ``u_part<g>``, front end
     - 107 scan flops (chain 5 + 4g) and one clock gate
     - ``dfe_clk<g>``

Through the gate ahead of each partition's ``scan_clk`` pin that
``scan_mode`` holds low (design plan, section 7), the timer of the view
session also lists the front-end flops under ``core_clk``, but it captures
no path from ``scan_en`` to their ``SE`` pins by ``core_clk``, so the
``core_clk`` checks come from the top and the partitions' core sides
alone. This was probed on release 1.0.1's layout (run r31, at SS) and not
again on run r34. The checks of each corner are below, in ps from the
clock's edge at the block's pin, the larger of the rising and falling
value.

.. list-table:: Checks of ``scan_en`` in the views (run r34)
   :header-rows: 1

   * - Clock
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ``core_clk``
     - 939.0, 345.5
     - 703.7, 252.7
     - 583.0, 198.9
   * - ``dfe_clk0``
     - 1048.4, -227.0
     - 797.9, -166.4
     - 662.3, -133.0
   * - ``dfe_clk1``
     - 1116.3, -284.5
     - 840.4, -209.9
     - 695.4, -164.0
   * - ``dfe_clk2``
     - 939.2, -117.3
     - 705.9, -82.3
     - 585.1, -62.5
   * - ``dfe_clk3``
     - 981.5, -157.1
     - 733.7, -109.7
     - 605.6, -82.5

In shift mode every one of those flops and gates takes ``scan_clk``
through the clock muxes, the front-end ones through their partition's
``scan_clk`` pin, so a check of ``scan_en`` there would be against
``scan_clk``. Shift mode has no Liberty view, and its constraints hold
``scan_en`` at 1 (``bf_top_shift.sdc``, and ``set_case_analysis 1`` in
``bf_top_shift_<corner>.sdc``), as the functional ones hold it at 0;
neither sets an input delay on it, so no sign-off constraint times a
path from it. The tester holds it static while the chains shift
(section 9). The 2.5 ns budget of ``scan_en`` in section 4.2 is that of
the flow's own constraints (``bf_top.sdc``), which time both modes
together with ``scan_en`` free.

3 Clocks
========

3.1 Requirements
----------------

The clocks are listed below with what the SoC must supply.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty, setup and hold
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz
     - 30 ps, 10 ps
     - From the radio PLL. The block's own tree adds up to 600 ps.
   * - ``dfe_clk0`` to ``dfe_clk3``
     - 245.76 MHz
     - 120 ps, 10 ps
     - Rate-locked to the samples, any phase. Each enters beside its data.
   * - ``scan_clk``
     - 100 MHz
     - 120 ps, 10 ps
     - Shift only.

The front-end outputs are timed against the ``dfe_clk<g>`` pin with an output
delay of 1.8 ns, so the front end must capture them with that clock as it
arrives at the block's pin.

3.2 Latencies
-------------

The block's clock latencies below come from release 1.1's layout (run
r34): both levels' final netlists and SPEF timed flat, one session for
each mode and corner (``make clock-tree-report``). They are nominal delays
without the OCV derates, in ps from the clock's edge at the block's port,
the latest rising arrival at each point. The earliest arrival at each
point lies at most 16.5 ps before it. A partition pin has no timing node
of its own in the flat netlist, so it is timed at the first cells behind
it.

In functional mode ``core_clk`` reaches the nine regional gates and the
partitions' clock pins as follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Clock
     - SS
     - TT
     - FF
   * - ``u_gate_part0.u_icg/CLK``
     - ``core_clk``
     - 95.5
     - 68.9
     - 54.0
   * - ``u_gate_part1.u_icg/CLK``
     - ``core_clk``
     - 95.5
     - 68.9
     - 54.0
   * - ``u_gate_part2.u_icg/CLK``
     - ``core_clk``
     - 95.7
     - 69.1
     - 54.1
   * - ``u_gate_part3.u_icg/CLK``
     - ``core_clk``
     - 95.7
     - 69.1
     - 54.1
   * - ``u_gate_sram0.u_icg/CLK``
     - ``core_clk``
     - 235.2
     - 172.8
     - 137.5
   * - ``u_gate_sram1.u_icg/CLK``
     - ``core_clk``
     - 306.0
     - 225.1
     - 178.6
   * - ``u_gate_sram2.u_icg/CLK``
     - ``core_clk``
     - 306.7
     - 227.2
     - 181.8
   * - ``u_gate_sram3.u_icg/CLK``
     - ``core_clk``
     - 245.7
     - 180.8
     - 144.5
   * - ``u_gate_cfg.u_icg/CLK``
     - ``core_clk``
     - 256.9
     - 188.8
     - 150.0
   * - ``u_part0/core_clk``
     - ``core_clk``
     - 247.3
     - 182.7
     - 147.5
   * - ``u_part0/dfe_clk``
     - ``dfe_clk0``
     - 26.9
     - 18.5
     - 14.2
   * - ``u_part1/core_clk``
     - ``core_clk``
     - 241.2
     - 172.5
     - 133.8
   * - ``u_part1/dfe_clk``
     - ``dfe_clk1``
     - 27.0
     - 18.5
     - 14.2
   * - ``u_part2/core_clk``
     - ``core_clk``
     - 243.8
     - 174.4
     - 135.2
   * - ``u_part2/dfe_clk``
     - ``dfe_clk2``
     - 26.9
     - 18.4
     - 14.2
   * - ``u_part3/core_clk``
     - ``core_clk``
     - 241.6
     - 178.2
     - 143.4
   * - ``u_part3/dfe_clk``
     - ``dfe_clk3``
     - 26.9
     - 18.4
     - 14.2

In shift mode ``scan_clk`` reaches each partition's ``core_clk`` and
``scan_clk`` pins as follows. Each partition's ``scan_clk`` pin arrives
between 4.0 ps before and 2.5 ps after its ``core_clk`` pin at SS, TT
and FF, inside the 25 ps window that the partition's shift constraints
allow for (design plan, section 5.2); partition 0's pin is the latest,
2.5 ps after its ``core_clk`` pin at SS, and partition 3's the earliest,
4.0 ps before it at FF. The top's ECO put one buffer ahead of the
``scan_clk`` pins of partitions 1 and 2, which led by 16.0 and 15.6 ps on
the extracted design at SS; it trims no trailing pin.

.. list-table::
   :header-rows: 1

   * - Point
     - Clock
     - SS
     - TT
     - FF
   * - ``u_part0/core_clk``
     - ``scan_clk``
     - 389.2
     - 280.6
     - 220.8
   * - ``u_part0/scan_clk``
     - ``scan_clk``
     - 391.8
     - 281.7
     - 220.2
   * - ``u_part1/core_clk``
     - ``scan_clk``
     - 383.2
     - 270.3
     - 207.1
   * - ``u_part1/scan_clk``
     - ``scan_clk``
     - 382.6
     - 270.2
     - 207.4
   * - ``u_part2/core_clk``
     - ``scan_clk``
     - 385.8
     - 272.2
     - 208.6
   * - ``u_part2/scan_clk``
     - ``scan_clk``
     - 385.8
     - 272.6
     - 209.2
   * - ``u_part3/core_clk``
     - ``scan_clk``
     - 383.6
     - 276.1
     - 216.8
   * - ``u_part3/scan_clk``
     - ``scan_clk``
     - 380.7
     - 272.9
     - 212.8

Insertion and skew of each domain are taken over every register and SRAM
clock pin that the clock reaches, at each one's latest arrival. Figures
marked (e) are estimates, because the load at the SRAMs' clock pins comes
from the SRAM's typical model at every corner. In this layout each
domain's earliest and latest sinks are registers at SS, TT and FF, and
each SRAM clock pin has a buffer of its own, so the figures of the whole
domains do not rest on that model.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion SS
     - Skew SS
     - Insertion TT
     - Skew TT
     - Insertion FF
     - Skew FF
   * - ``core_clk``
     - 30085
     - 541.5
     - 96.6
     - 395.3
     - 69.7
     - 316.4
     - 63.2
   * - ``dfe_clk0``
     - 109
     - 311.4
     - 3.2
     - 213.4
     - 2.8
     - 160.5
     - 3.3
   * - ``dfe_clk1``
     - 109
     - 311.5
     - 3.2
     - 213.4
     - 2.8
     - 160.5
     - 3.3
   * - ``dfe_clk2``
     - 109
     - 311.4
     - 3.2
     - 213.4
     - 2.8
     - 160.5
     - 3.3
   * - ``dfe_clk3``
     - 109
     - 311.4
     - 3.2
     - 213.4
     - 2.8
     - 160.5
     - 3.3
   * - ``core_clk``, SRAM clock pins (e)
     - 8
     - 497.9
     - 28.7
     - 357.3
     - 23.6
     - 278.9
     - 20.4
   * - ``scan_clk``
     - 30521
     - 745.3
     - 158.6
     - 521.7
     - 98.2
     - 399.3
     - 72.7
   * - ``scan_clk``, SRAM clock pins (e)
     - 8
     - 639.9
     - 28.7
     - 455.1
     - 23.6
     - 352.3
     - 20.4

The skew of ``core_clk`` over the whole domain meets its 100 ps target by
3.4 ps at SS, between ``u_dfe_reset_sync1.stage[0]_reg``, on the top's
ungated tree, and ``u_store3.load_beam_q[1]_reg``, behind the regional
gate of SRAM pair 3 and a synthesized gate (design plan, section 5.3).

4 Port budgets
==============

4.1 Functional mode
-------------------

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. The budgets
below are the delays outside the block, in ps. A budget against
``core_clk`` counts from the clock's arrival at the top's register nearest
the mean arrival of the top's registers, which the written SDC names.
That arrival lies the block's mean insertion delay after the clock's edge
at the block's ``core_clk`` pin. The front-end budgets count from the
``dfe_clk<g>`` pin.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 14 28

   * - Ports
     - Dir
     - Clock
     - Max, min
     - Reference
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - ``core_clk``
     - 380, 0
     - mean register arrival
   * - ``s_axis_tready``
     - out
     - ``core_clk``
     - 380, 0
     - mean register arrival
   * - ``stat_*``
     - out
     - ``core_clk``
     - 380, 0
     - mean register arrival
   * - ``fe<g>_data``, ``fe<g>_valid``
     - out
     - ``dfe_clk<g>``
     - 1800, 0
     - ``dfe_clk<g>`` pin
   * - ``scan_in[c]``, ``scan_out[c]``, chains 0 to 4, 6 to 8, 10 to 12
       and 14 to 16
     - in, out
     - ``core_clk``
     - 380, 0
     - mean register arrival
   * - ``scan_in[c]``, ``scan_out[c]``, chains 5, 9, 13 and 17
     - in, out
     - ``dfe_clk<g>``
     - 1800, 0
     - ``dfe_clk<g>`` pin

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
with 5 fF, the front-end outputs with 10 fF. ``core_rst_n`` and
``dfe_rst_n<g>`` are asserted asynchronously. Their paths to the
synchronizers are bounded to one ``core_clk`` period (941.176 ps) and have
no hold check.

4.2 Shift mode
--------------

In shift mode ``scan_mode`` and ``scan_en`` are held at 1 and every port is
timed against ``scan_clk``, counted from the mean arrival of ``scan_clk`` at
the top's registers. The budgets are below, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Max, min
   * - ``scan_in[17:0]``
     - in
     - 2500, 0
   * - ``scan_out[17:0]``
     - out
     - 2500, 0
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``core_rst_n``
     - in
     - 2500, 0
   * - ``s_axis_tready``, ``stat_*``, ``fe<g>_data``, ``fe<g>_valid``
     - out
     - 2500, 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 2500, 0

``core_rst_n`` reaches every flop's synchronous reset logic and
``s_axis_tready`` through the reset bypass in this mode, and the tester
drives it like the stream inputs (design plan, section 6).

5 Supply
========

5.1 Pins and bumps
------------------

``VDD`` and ``VSS`` are the block's only supply pins, both on M9. Each is a
set of vertical M9 straps 1.9 um wide, one of each net in every 10 um: 35
``VDD`` straps from y = 10.5 to 162.4 um and 35 ``VSS`` straps from
y = 7.6 to 159.5 um. The block was signed off under the bump array below,
32 bumps a rail at 40 um pitch in both directions, each landing on an M9
strap of its own net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump x (um), k = 0 to 7
     - Bump y (um)
   * - ``VDD``
     - 8.56 + 40 k
     - 20, 60, 100, 140
   * - ``VSS``
     - 26.16 + 40 k
     - 20, 60, 100, 140

5.2 IR drop
-----------

The static drop limit is 3% per rail from the bumps to the cells, shared
between the levels as listed below. Both figures count from ideal sources
at the bumps above, so any drop in the SoC ahead of the bumps is outside
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Measured, run r34
   * - ``bf_partition``
     - 1%
     - 0.28%
   * - ``bf_top``, with each partition at its own 13.29 mW
     - 2%
     - 1.64%

The top's figure counts each SRAM at 3 mW while accessed, which is the
plan's figure, not the SRAM model's.

6 Source obligations
====================

The IFFT must keep the rules of the interface specification, section 3.3.
It sets the origin of its timeline at the first sample after a pause, no
earlier than that sample's nominal time on the timeline before the pause.
Each sample is offered no later than 16 core cycles after its nominal time
and accepted no more than 168 cycles ahead of it. A configuration beat is
offered only in a cycle in which no sample beat has reached its nominal time
without being accepted. Each symbol's first body start is at least 4 samples
before the next symbol start, and within an active period of a group the
lateness of every sample, and of the symbol-start sample that ends the
period, stays within 56 cycles of that of the period's eighth sample. A pause in the stream while a group is active and its output has
started is an underflow of that group, so each transmission must end with
the symbol-start sample of a symbol in which no group is active. Under these
rules the block never overflows at 122.88 MSps, its FIFOs never fill, and it
underflows only at such a pause.

7 Front-end alignment
=====================

Each front end must realign on every rise of ``fe<g>_valid``. The first beat
after the rise carries antennas 0 and 1 of a whole sample. Each restart of a
group fixes its latency only within one ``dfe_clk`` cycle, because the clock's
phase is unknown.

8 Resets
========

Each reset must be held low for at least the length below, with all clocks
running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
   * - ``dfe_rst_n<g>``
     - 8 ``dfe_clk<g>`` cycles

SRAM contents survive a reset, so the weight table need not be written
again. The schedule and the control registers return to their reset values
and must be written again.

9 Test
======

The block is full scan with 18 chains, each on one clock domain. With
``scan_mode`` high every clock mux selects ``scan_clk`` and every reset
synchronizer passes its input straight through. With ``scan_en`` high every
clock gate is open and every scan flop shifts. Both are held static while
the chains shift. The flops of the reset synchronizers have no scan twin
and are in no chain. The chains of release 1.1's layout (run r34) are
listed below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Domain in functional mode
   * - 0 and 1
     - 1004 and 1003
     - ``core_clk``, top
   * - 2 + 4g, 3 + 4g, 4 + 4g
     - 2339, 2339 and 2337
     - ``core_clk``, core side of partition g
   * - 5 + 4g
     - 107
     - ``dfe_clk<g>``, front-end side of partition g

The longest chain takes 2339 ``scan_clk`` cycles to load, 23.39 us at
100 MHz. Sign-off times two modes, functional and shift. Capture, with
``scan_mode`` high and ``scan_en`` low, is not a timed mode of this
release.

The tester drives ``core_rst_n`` in shift mode like the stream inputs, at
most 2.5 ns after the ``scan_clk`` edge (design plan, section 6). The flat
timing of both levels meets setup and hold in both modes at every corner on
the layout of run r34. In OpenSTA, shift mode must be timed with ``SE`` held
at 0 on every clock gate, since the timer passes no rising edge through a
gate whose ``SE`` is held at 1.

10 Release 1.1
==============

Release 1.1 is a new layout of both levels. The following table gives what
changes against release 1.0.1 at the block's ports. Ports, registers,
clocks, latency and throughput are those of release 1.0.1, and every view is
written again.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Change in release 1.1
   * - Output clamp
     - The rounding clamps to -32767 and 32767, so -32768 never appears in a
       field of ``fe<g>_data`` and the front ends may negate every sample
       without a wrap (interface specification, section 8.1).
   * - Loads
     - A load keeps its beam when the next load is requested before it ends
       (interface specification, section 5.4).
   * - Output FIFO
     - 32 entries. Each run carries the entries of one active period, and
       the next period's run starts one ``dfe_clk<g>`` cycle after it ends,
       or ``n + 2`` cycles after it when a closed period of ``n`` entries
       is discarded between them (interface specification, section 8.4).
   * - Source timing
     - Rule 5 of the interface specification, section 3.3: no sample is
       accepted more than 168 core cycles ahead of its nominal time.
   * - Outline
     - 355.104 x 170.640 um, with each partition 81.648 x 104.760 um.

Release 1.1 is commit 7b3dc89, with the layout of run r34. On that
layout ``signoff run --release`` gives SIGNOFF PASS at both levels, with
28 checks passing at the partition and 30 at the top, and a clean
rebuild of the commit gives the same layout and the same verdicts (run
r35).
