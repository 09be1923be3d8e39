=================================
Mataranka-BF integration notes
=================================

1 Placement in the SoC
======================

Two Mataranka-BF blocks sit in the radio SoC, each between one IFFT and four
front-end groups. The layer stream and ``core_clk`` enter at the centre of the
north edge, and each front-end group leaves from the south edge directly below
its partition. The IFFT must abut the block, because the stream's input and
output budgets are 380 ps each against a 941 ps cycle.

2 Clocks
========

The clocks are listed below with what the SoC must supply.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz
     - From the radio PLL; the block's own tree adds up to 600 ps
   * - ``dfe_clk0`` to ``dfe_clk3``
     - 245.76 MHz
     - Rate-locked to the samples, any phase; each enters beside its data
   * - ``scan_clk``
     - 100 MHz
     - Shift only

The front-end outputs are timed against the ``dfe_clk<g>`` pin with an output
delay of 1.8 ns, so the front end must capture them with that clock as it
arrives at the block's pin.

3 Source obligations
====================

The IFFT must keep the rules of the interface specification, section 3.3:
each sample is offered within 16 core cycles of its nominal time, and
configuration beats are offered only where no sample waits. Under these rules
the block never underflows or overflows at 122.88 MSps.

4 Front-end alignment
=====================

Each front end must realign on every rise of ``fe<g>_valid``. The first beat
after the rise carries antennas 0 and 1 of a whole sample. Each restart of a
group fixes its latency only within one ``dfe_clk`` cycle, because the clock's
phase is unknown.

5 Resets
========

``core_rst_n`` must be held low for at least 32 ``core_clk`` cycles and each
``dfe_rst_n<g>`` for at least 8 ``dfe_clk<g>`` cycles, with all clocks
running. SRAM contents survive a reset, so the weight table need not be
written again; the schedule and the control registers return to their reset
values and must be written again.

6 Test
======

With ``scan_mode`` and ``scan_en`` high, ``scan_clk`` clocks every flop but
those of the reset synchronizers. There are 18 chains, two at the top and four
in each partition (three on its core side, one on its front-end side).
