=====================================
Mataranka-BF interface specification
=====================================

1 Overview
==========

Mataranka-BF takes four time-domain layers from the IFFT on one 128-bit
AXI4-Stream and drives sixteen transmit antennas in four front-end groups.
For antenna ``a`` of group ``g`` and sample ``n`` the block computes

.. code-block:: text

   y[g][a](n) = sum over l = 0..3 of W[g][a][l](n) * x[l](n)

with complex 16-bit samples ``x`` and complex 12-bit weights ``W``. The
weights come from per-group weight tables in SRAM, chosen per symbol by a
beam schedule, and are ramped from the previous symbol's set to the next
across the cyclic prefix. Configuration arrives in-band on the same stream.

This document specifies everything that can be seen at the ports of the top
level ``bf_top`` and of the hardened partition ``bf_partition``. It is the
reference for the testbench and the reference model. It covers releases
1.0.1 and 1.1, which differ only in the output clamp of section 8.1.

Timing is given in rising clock edges. A register that is set, cleared or
driven at edge ``X`` holds its new value from ``X`` until the next edge, and
an input is sampled at ``X`` with the value that it has just before ``X``.
Edges are counted after an asynchronous event (a reset input, or a signal
that crosses between ``core_clk`` and ``dfe_clk<g>``) from the first rising
edge of the receiving clock that follows the event, which is the edge at
which the first synchronizer stage takes the new level. The counts assume
that the event does not coincide with that edge.

2 Top-level ports
=================

The ports of ``bf_top`` are listed below by interface. All core-side ports are
synchronous to ``core_clk``, and each front-end group is synchronous to its
own ``dfe_clk<g>``. Widths are in bits. The reset column gives the value that
an output takes while the reset of its side is applied, from the edge given
in section 10. ``s_axis_tready`` falls at once, the ``stat_*`` outputs read 0
from the first ``core_clk`` edge after ``core_rst_n`` falls, and
``fe<g>_valid`` falls at the first ``dfe_clk<g>`` edge after ``dfe_rst_n<g>``
falls. Inputs have no reset value, and an output marked "held" keeps its last
value.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 13 11 43

   * - Port
     - Width
     - Dir
     - Clock
     - Reset
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     -
     - Core clock, 1.0625 GHz (period 0.941176 ns)
   * - ``core_rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - 128
     - in
     - core_clk
     -
     - Sample of four layers, or a configuration beat
   * - ``s_axis_tuser``
     - 4
     - in
     - core_clk
     -
     - Beat markers (section 3.2)
   * - ``s_axis_tlast``
     - 1
     - in
     - core_clk
     -
     - Last beat of a configuration packet
   * - ``s_axis_tvalid``
     - 1
     - in
     - core_clk
     -
     - Beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - core_clk
     - 0
     - Beat accepted when high together with ``s_axis_tvalid``
   * - ``stat_overflow``
     - 4
     - out
     - core_clk
     - 0
     - Sticky, per group: a sample was dropped at a full FIFO
   * - ``stat_underflow``
     - 4
     - out
     - core_clk
     - 0
     - Sticky, per group: the FIFO ran empty while running
   * - ``stat_ramp_cut``
     - 4
     - out
     - core_clk
     - 0
     - Sticky, per group: a ramp was cut short by the end of the prefix
   * - ``stat_bad_packet``
     - 1
     - out
     - core_clk
     - 0
     - Sticky: a malformed configuration packet was dropped
   * - ``stat_slot_error``
     - 1
     - out
     - core_clk
     - 0
     - Sticky: slot timing error (section 6.3)
   * - ``dfe_clk<g>``
     - 1
     - in
     -
     -
     - Front-end clock of group g, 245.76 MHz, asynchronous to core_clk
   * - ``dfe_rst_n<g>``
     - 1
     - in
     - async
     -
     - Front-end reset of group g, active low, asserted asynchronously
   * - ``fe<g>_data``
     - 64
     - out
     - dfe_clk<g>
     - held
     - Output beat: two antennas of group g
   * - ``fe<g>_valid``
     - 1
     - out
     - dfe_clk<g>
     - 0
     - Output beat valid
   * - ``scan_clk``
     - 1
     - in
     -
     -
     - Scan shift clock, 100 MHz
   * - ``scan_en``
     - 1
     - in
     - static
     -
     - Scan shift enable; opens every clock gate
   * - ``scan_mode``
     - 1
     - in
     - static
     -
     - Selects ``scan_clk`` at every clock mux and bypasses reset synchronizers
   * - ``scan_in``
     - 18
     - in
     - scan_clk
     -
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - 18
     - out
     - scan_clk
     - none
     - Scan chain outputs, one per chain

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. The group index
``g`` runs from 0 to 3, so the front-end ports are ``dfe_clk0`` to
``dfe_clk3``, ``fe0_data`` to ``fe3_data`` and so on. ``fe<g>_data`` has no
reset. It holds its last beat through every reset, and it is unknown after
power-up until the first beat.

3 Layer stream
==============

3.1 Handshake and pacing
------------------------

A beat is transferred at a rising edge of ``core_clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high (the accepting edge).
The source follows AXI4-Stream rules: once ``s_axis_tvalid`` is high it stays
high, with the beat unchanged, until the beat is accepted.

``s_axis_tready`` comes from a register. Its value is set by these rules, the
first that applies winning:

#. Low while ``core_rst_n`` is low (the fall is asynchronous) and for the
   synchronizer's release time afterwards. It rises at the third rising edge
   of ``core_clk`` after ``core_rst_n`` rises, so the first beat after a
   reset can be accepted at the fourth.
#. Low for the 7 cycles after each accepted sample beat, so that no beat of
   either kind is accepted at the 7 edges that follow it and sample beats are
   accepted at most once every 8 cycles.
#. Low after a payload beat of a weight-set write that can reach the
   configuration decoder while it is busy, until the busy ends (section 5.5).
#. High otherwise.

Configuration beats do not start the 8-cycle window. They use the cycles
between samples and can be accepted at consecutive edges.

3.2 Beat format
---------------

A beat with ``s_axis_tuser[3]`` low is a sample beat. Layer ``l`` occupies
``s_axis_tdata[32l+31:32l]``, with the in-phase part in the upper half.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[32l+31:32l+16]``
     - ``I`` of layer ``l``, signed 16-bit, Q1.15
   * - ``[32l+15:32l]``
     - ``Q`` of layer ``l``, signed 16-bit, Q1.15

The TUSER bits of a sample beat are defined in the following table.
``s_axis_tlast`` is ignored on sample beats.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - symbol start
     - First sample of a symbol, which is the first sample of its cyclic prefix
   * - 1
     - body start
     - First sample after the cyclic prefix
   * - 2
     - slot start
     - First symbol of a slot; counts only together with bit 0
   * - 3
     - configuration
     - The beat is a configuration beat and carries no sample

Bits 0, 1 and 2 are ignored on configuration beats. A sample with both bit 0
and bit 1 set is a symbol with an empty prefix. It is the first body start of
its symbol, so with valid slot timing it starts the loads for the next symbol
(section 5.2), and its ramp starts and is cut at once (section 7.3).

3.3 Source timing obligations
-----------------------------

The IFFT produces one sample every 1062.5 / 122.88 = 8.6466 core cycles, and
the nominal times of its samples follow that rate on the source's own
timeline. The source sets the nominal time of the first sample after a pause
in the stream (the origin of its timeline), no earlier than the nominal time
that this sample would have had on the timeline before the pause, and every
later sample's nominal time is 8.6466 cycles after that of the sample before
it. The lateness of a
sample is its accepting edge minus its nominal time, and it is negative for a
sample accepted ahead of its nominal time. An active period of a group is a
run of consecutive symbols in which the group is active. A pause within an
active period of a group, after its eighth sample, is an underflow of that
group (section 8.4), so a transmission ends with the symbol-start sample of
a symbol in which no group is active. The block's latency and FIFO sizing
(section 8.4) hold when the source keeps these rules:

#. A sample beat is offered no later than 16 core cycles after its nominal
   time.
#. A configuration beat is offered only in a cycle in which no sample beat has
   reached its nominal time without being accepted.
#. The first body-start sample of a symbol is at least 4 samples before the
   next symbol start. Every 5G NR numerology meets this by a wide margin.
#. Within one active period of a group, the lateness of every sample, and of
   the symbol-start sample that ends the period, differs by at most 56 core
   cycles from that of the period's eighth sample, which starts the group's
   output (section 8.4).
#. No sample is accepted more than 168 core cycles ahead of its nominal time.

Under rules 1 and 2 every sample is accepted within 24 cycles of its nominal
time, whatever the amount of configuration traffic. A sample that falls due
while a payload beat waits for the decoder can be accepted up to 13 edges
after that beat (section 5.5). Rule 2 keeps such a beat from being offered
once the sample is due, and the 8-cycle window is shorter than the sample
period. The bound is set on lateness rather than on the number of
configuration beats per gap, so that traffic that obeys the rules can never
accumulate delay.

A burst of sample beats offered back to back is accepted one every 8 cycles
(132.8 MSps), so each sample of the burst is accepted 0.6466 cycles earlier
against its nominal time than the one before. Rule 4 bounds how far a burst
runs ahead within an active period. A source that keeps the nominal rate from
the end of its burst stays ahead, and may send up to 86 burst samples after
the eighth sample of the period. The opening burst of the testbench's
workload is of this kind. It has 96 samples, of which the first 16 form
symbol 0, in which no group is active, so 72 of them follow the eighth sample
of the active period. A source that returns to its own timeline after a burst
can again be up to 24 cycles late, so its lead at the period's eighth sample
is limited to 32 cycles. A burst that starts on
time reaches that lead after 49 samples.

Rule 4 restarts with every active period, so a source that bursts again in
each of several periods can build a lead that no FIFO holds. Rule 5 bounds
that lead. It is what the FIFO's depth allows for a period whose eighth
sample is 24 cycles late (section 8.4), and it never binds a period that
starts on time and keeps rule 4.

4 Configuration packets
=======================

A configuration packet is a header beat followed by its payload beats, all
with ``s_axis_tuser[3]`` high and ``s_axis_tlast`` high on the last beat only.
Sample beats may be interleaved between the beats of a packet and do not
affect it. The packet type is in ``tdata[3:0]`` of the header.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - Weight-set write
     - 5 (header and 4 payload beats)
   * - 2
     - Schedule write
     - 1 (header only)
   * - 3
     - Control write
     - 1 (header only)

Header bits not listed below are reserved and ignored.

4.1 Weight-set write
--------------------

Writes the 16 weights of one beam set of one group.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[3:0]``
     - 1
   * - ``[9:8]``
     - Group ``g``
   * - ``[21:16]``
     - Beam ``b``, 0 to 63

Payload beat ``p`` (1 to 4) carries antenna ``a = p - 1``. Lane ``l``
(``tdata[32l+31:32l]``) carries the weight for layer ``l``, so weight index
``i = 4a + l``.

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - ``[27:16]``
     - ``I`` of the weight, signed 12-bit, Q1.11
   * - ``[11:0]``
     - ``Q`` of the weight, signed 12-bit, Q1.11
   * - ``[31:28]``, ``[15:12]``
     - Reserved, ignored

The set is buffered whole and checked when the last beat arrives. Only a
well-formed packet is written to the weight table.

4.2 Schedule write
------------------

Writes the beam schedule of all four groups for one symbol of the slot.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[3:0]``
     - 2
   * - ``[11:8]``
     - Symbol ``s``, 0 to 13
   * - ``[16+8g+5:16+8g]``
     - Beam of group ``g`` in symbol ``s``
   * - ``[16+8g+7]``
     - Group ``g`` active in symbol ``s``

After reset every schedule entry is inactive with beam 0.

4.3 Control write
-----------------

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[3:0]``
     - 3
   * - ``[8]``
     - Write ``ramp_step``
   * - ``[9]``
     - Clear the status bits selected by the mask
   * - ``[20:16]``
     - ``ramp_step``, 1 to 22; used only when bit 8 is set
   * - ``[47:32]``
     - Clear mask, in the status order of section 9

``ramp_step`` is 18 after reset.

4.4 Malformed packets
---------------------

A packet is malformed, dropped whole and flagged once on ``stat_bad_packet``
when any of the faults below holds. The beat at which the fault shows is given
in parentheses, and section 9 times the flag from that beat.

- Its type is not 1, 2 or 3 (the header).
- ``s_axis_tlast`` comes before the packet's last beat (the beat that carries
  it), or is missing on the last beat (the header of a schedule or control
  write, the fourth payload beat of a weight-set write).
- A schedule write names a symbol above 13 (the header).
- A control write with bit 8 set gives a ``ramp_step`` of 0 or above 22 (the
  header). Its clear is not made either.

After a fault on a beat without TLAST the decoder drops the following beats
up to and including the next TLAST, with no further flag. A core reset drops
any packet in progress without a flag.

4.5 Registers
-------------

The state that configuration packets write is listed below. All of it is in
the ``core_clk`` domain. None of it can be read back, apart from the status
bits, which are the ``stat_*`` outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 14 30

   * - Register
     - Width
     - Access
     - Reset
     - Meaning
   * - Weight set ``(g, b)``, ``g`` 0 to 3, ``b`` 0 to 63
     - 16 x 24 bits
     - Written whole by a weight-set write
     - None, kept through every reset
     - Weights of beam ``b`` of group ``g``, stored as in section 5.1
   * - Schedule entry ``(s, g)``, ``s`` 0 to 13
     - 7 bits, active and beam[5:0]
     - Written by a schedule write, for the four groups of symbol ``s``
       together
     - Inactive, beam 0
     - Beam and activity of group ``g`` in symbol ``s`` (section 5.6)
   * - ``ramp_step``
     - 5 bits
     - Written by a control write with bit 8 set
     - 18
     - Samples per ramp step, 1 to 22 (section 7.2)
   * - Status bits
     - 14 bits
     - Read on the ``stat_*`` ports. Set by events and cleared by a control
       write with bit 9 set, one mask bit for each status bit
     - 0
     - Sticky event flags (section 9)

Bit 9 and the clear mask of a control write act once and are not kept. The
partitions keep their own weight sets (section 7.1) and the symbol timer its
slot state (section 6.1). The block writes both itself.

4.6 Configuration against samples
---------------------------------

Configuration beats and sample beats are taken in the order of their
accepting edges. A configuration write is seen by every sample beat accepted
after the write's last beat, and by none accepted before it. The samples that
read each kind of write are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Write
     - Read by
     - Details
   * - Weight-set write
     - The load started by the first body-start sample of a symbol
     - Section 5.4
   * - Schedule write
     - The same load, for entry ``(s + 1) mod 14``
     - Section 5.6
   * - Control write of ``ramp_step``
     - The ramp started by a symbol-start sample
     - Section 7.2

Status clears are timed by edge instead (section 9). A configuration beat
never changes the data or the markers of a sample, and section 3.3 bounds
the delay that it can cause to a sample.

5 Weight table and loads
========================

5.1 Storage
-----------

Each group ``g`` has two 256 x 64 single-port SRAMs, A and B, holding 64 beam
sets. Weight ``i`` of a set (``i = 4a + l``) is 24 bits, ``{I[11:0],
Q[11:0]}``. Weights are stored two per word, pair ``p = i / 2`` as
``{16'b0, W[2p+1], W[2p]}``. SRAM A holds pairs 0 to 3 (antennas 0 and 1) and
SRAM B pairs 4 to 7 (antennas 2 and 3), each at address ``{beam[5:0],
p[1:0]}``. The SRAM contents are not reset; a beam that was never written
loads unknown weights.

5.2 Loads
---------

At the first body-start sample of symbol ``s``, when the slot timing is valid
(section 6), the symbol timer reads schedule entry ``(s + 1) mod 14`` of every
group. For each group that is active there, it reads the eight words of the
scheduled beam from that group's SRAM pair and sends them to the partition as
its new set. A group that is inactive there gets no load.

The words go to the partition as eight load beats on consecutive cycles
(section 11). With ``B`` the accepting edge of the body-start sample, the
first beat is driven at edge ``B + 7`` and the last at ``B + 14`` when the
SRAM pair has been idle. A burst on the same pair that ends at edge ``B + 2``
or ``B + 3`` leaves the pair's clock gate open, and the load then runs one
edge earlier, with its last beat at ``B + 13``. A burst that goes first
delays the load by up to 3 edges, to ``B + 17`` (section 5.4). The last beat
is therefore driven at an edge from ``B + 13`` to ``B + 17``.

5.3 Writes
----------

A well-formed weight-set write is written as one burst of four cycles. Word
``q`` of the burst, for ``q`` from 0 to 3 in order, writes pair ``q`` to SRAM A
and pair ``q + 4`` to SRAM B of the group, both at address ``{beam, q}``.

5.4 Load against write on one SRAM pair
---------------------------------------

Loads and bursts on one SRAM pair run whole, one after the other, so a load
never interleaves with a burst and a loaded set is entirely the old or
entirely the new contents of its beam. Which one follows port order
(section 4.6). A load reads the set of a weight-set write to its beam if and
only if the packet's last beat was accepted before the body-start sample that
started the load. This holds when the last beat is accepted at the edge just
before that sample, and when the decoder holds the last beat (section 5.5). A
burst that goes first delays the load by up to 3 cycles, and a burst behind a
load waits for it to end. A write to another beam changes only this timing.

A weight-set write changes the weight table alone and reaches a partition
only through a later load (section 7.1). A write to the beam that a group is
ramping to or transmitting therefore has no effect until the next load of that
beam.

5.5 Decoder flow control
------------------------

The decoder takes each configuration beat two edges after its accepting
edge, through the port register and a holding register. It holds one weight
set, and it is busy from the edge at which it takes a set write's last beat
(``L + 2`` for a last beat accepted at ``L``) until that set's burst ends.
The burst takes the SRAM pair at edge ``Y`` and ends at ``Y + 4``, the edge at
which the busy ends. ``Y`` is ``L + 4``, or ``L + 3`` when the pair's clock
gate is still open from a load or burst that has just ended. When a load
holds the pair, ``Y`` is the edge at which the load releases it, at most
``L + 10``. The busy therefore ends at most 14 cycles after ``L`` (2 to reach
the decoder, up to 8 waiting for a load, then 4 for the burst).

A payload beat of another weight-set write that is accepted at an edge ``X``
from ``L + 2`` up to ``Y + 3`` can reach the decoder while it is busy.
``s_axis_tready`` is then low from ``X`` and rises at ``Y + 4``, so the next
beat can be accepted at ``Y + 5`` at the earliest. The beat accepted at ``X``
waits in the holding register, and the decoder takes it at ``Y + 5``. No
further beat is accepted while it waits. Header beats, schedule writes and
control writes never stall. A source ahead of its timeline can send two
weight-set writes in one gap between samples. The first payload beat of the
second, accepted at ``X``, then holds ``s_axis_tready`` low until ``Y + 4``,
so a sample that falls due meanwhile is accepted up to 13 edges after ``X``
(``X`` at ``L + 2`` and ``Y`` at ``L + 10``). Back-to-back configuration
traffic without samples can stall.

5.6 Schedule write against a load
---------------------------------

A schedule entry is read only by the loads, entry ``(s + 1) mod 14`` at the
first body-start sample of symbol ``s`` (section 5.2). A schedule write
accepted before that sample is used by that load, also when it is accepted at
the edge just before it. One accepted after it is used by the next load that
reads the entry, in the next slot.

A write to the entry of the symbol in progress therefore changes neither the
group's activity nor its beam in that symbol, because the load in the symbol
before has fixed both.

6 Slot and symbol timing
========================

6.1 Timer state
---------------

The symbol timer keeps the symbol index (0 to 13), a flag that the slot timing
is valid, and for each group whether it is active in the current symbol and
whether its set for the next symbol is loaded. Reset clears the valid flag and
makes every group inactive.

6.2 Normal sequence
-------------------

The following events drive the timer. Each is a sample beat at its accepting
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - Slot start (TUSER[2] and TUSER[0])
     - Symbol index becomes 0 and timing becomes valid. A group is active in
       symbol 0 only if its load completed during the previous symbol.
   * - Symbol start (TUSER[0] alone), timing valid
     - Symbol index advances by one. A group is active in the new symbol only
       if its load completed during the previous symbol.
   * - First body start of a symbol, timing valid
     - Loads for the next symbol start (section 5.2).
   * - Further body starts in the same symbol
     - Ignored by the timer and passed to the partitions as plain samples.
   * - Symbol start without slot start, or body start, timing invalid
     - Ignored. The index stays, every group stays inactive and no load
       starts.

A load counts as completed only if its last beat is driven at the accepting
edge of the next symbol start or earlier (section 5.2). A first body start at
least 17 cycles ahead of the next symbol start therefore always completes its
load, and rule 3 of section 3.3 gives at least 32. A load that ends later
still reaches the partition (section 7.4), but its group is inactive in that
symbol. After reset, or after a timing error, every group therefore stays
inactive until the first slot start and then until the first symbol whose
load completed after it. With a normal stream the groups are first active in
symbol 1 of that slot.

6.3 Timing errors
-----------------

There are two timing errors. Each sets ``stat_slot_error`` and makes every
group inactive from the symbol-start sample that causes it, so that sample and
the rest of its symbol reach no partition. Every set loaded or being loaded
for the new symbol is dropped from the timer's count. A load still in flight
reaches its partition (section 7.4), but it no longer makes its group active.
A slot start that is an error and also the first body start of its symbol
starts its loads as usual, and they count.

- A slot start while timing is valid and the symbol index is not 13. The index
  still becomes 0 and timing stays valid, so the groups return from symbol 1
  of the new slot.
- A symbol start without slot start while timing is valid and the index is
  13. Timing becomes invalid, and a body start on the same sample starts no
  load. The next slot start is then accepted with no further error, and the
  groups return from symbol 1 of that slot.

A slot start while timing is invalid is never an error.

7 Weight ramp
=============

7.1 Sets
--------

Each partition holds three weight sets for its four antennas: old, new and
working. The products always use the working set. A load writes the new set.
When the first word of a load arrives, the new set is first copied to the old
set. Only loads and the ramp write these sets (section 5.4). After reset all
three sets are zero.

7.2 Ramp
--------

At the symbol-start sample of an active symbol the ramp starts. Weight ``i``
steps from ``W_old`` to ``W_new`` in 16 steps. For step ``k`` from 1 to 16,
separately for ``I`` and ``Q``:

.. code-block:: text

   D   = W_new - W_old                  (13-bit signed)
   W_k = W_old + ((D * k + 8) >>> 4)    (>>> is an arithmetic shift)

so ties round toward positive infinity (``D = -1``, ``k = 8`` gives
``W_old``), ``W_16 = W_new`` exactly, and every ``W_k`` lies between
``W_old`` and ``W_new``. Sample ``j`` of the prefix, counted from 0 at the
symbol start, uses step

.. code-block:: text

   k = min(16, floor(j / ramp_step) + 1)

and all 16 products of one sample use the same step. ``ramp_step`` is read at
the symbol-start sample (section 4.6). The ramp uses the value of the last
control write accepted before that sample, and a write accepted after it
applies from the next ramp. With the default of 18 the ramp reaches ``W_new``
at sample 270, so a first body start from sample 270 on ends it without a
cut, within the shortest cyclic prefix of 288 samples.

Only active samples count, so ``j`` counts the samples that the partition
receives. After the ramp ends the working set holds ``W_new`` until the next
symbol start, whatever loads arrive meanwhile.

7.3 Cut ramp
------------

If the first body-start sample arrives while the ramp would still use a step
below 16, the working set jumps to ``W_new`` for that sample and all later
ones, and ``stat_ramp_cut[g]`` is set.

7.4 After an inactive symbol
----------------------------

An inactive group keeps its sets. When it becomes active again, its old set is
the set that its new set held before the next load, which is the set of its
last active symbol, so the ramp starts from the weights that were last
transmitted. There are two exceptions, a load that reached the partition
before a timing error cancelled its symbol and a load that ended too late to
count (section 6.2). Each such set becomes the old set of the next ramp.
After reset the first ramp starts from zero.

8 Output path
=============

8.1 Arithmetic
--------------

For each antenna ``a`` the products of the four layers are summed at full
precision and then rounded once:

.. code-block:: text

   accI = sum over l of (WI[a][l] * xI[l] - WQ[a][l] * xQ[l])
   accQ = sum over l of (WI[a][l] * xQ[l] + WQ[a][l] * xI[l])
   yI   = sat16((accI + 1024) >>> 11)
   yQ   = sat16((accQ + 1024) >>> 11)

Weights are Q1.11 and samples Q1.15, so the output is Q1.15. Ties round
toward positive infinity. ``sat16`` clamps the rounded value, and its lower
limit depends on the release:

- Release 1.0.1 clamps to -32768 and 32767.
- Release 1.1 clamps to -32767 and 32767, symmetrically about zero.

The front ends conjugate and negate the samples of ``fe<g>_data``, and
-32768 has no positive twin in 16 bits. From release 1.1 on, -32768
(``16'h8000``) therefore never appears in any field of ``fe<g>_data``.
Every other output value, the rounding, the ports, the registers and all
timing are the same in both releases.

The accumulator ranges at the limits of the clamp, and the output that each
release gives for them, are listed in the following table. ``r`` is the
rounded value ``(acc + 1024) >>> 11``, and ``acc`` is ``accI`` or ``accQ``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - ``r``
     - ``acc``
     - Output, release 1.0.1
     - Output, release 1.1
   * - -32770 and below
     - -67111937 and below
     - -32768 (``16'h8000``)
     - -32767 (``16'h8001``)
   * - -32769
     - -67111936 to -67109889
     - -32768 (``16'h8000``)
     - -32767 (``16'h8001``)
   * - -32768
     - -67109888 to -67107841
     - -32768 (``16'h8000``)
     - -32767 (``16'h8001``)
   * - -32767
     - -67107840 to -67105793
     - -32767 (``16'h8001``)
     - -32767 (``16'h8001``)
   * - -32766 to 32766
     - -67105792 to 67105791
     - ``r``
     - ``r``
   * - 32767
     - 67105792 to 67107839
     - 32767 (``16'h7FFF``)
     - 32767 (``16'h7FFF``)
   * - 32768
     - 67107840 to 67109887
     - 32767 (``16'h7FFF``)
     - 32767 (``16'h7FFF``)
   * - 32769 and above
     - 67109888 and above
     - 32767 (``16'h7FFF``)
     - 32767 (``16'h7FFF``)

The lowest accumulator of each range is a tie, and it rounds up into that
range: -67107840 gives ``r`` = -32767 and is not clamped, while -67107841
gives -32768, which release 1.1 clamps to -32767.

8.2 Latency
-----------

A sample accepted at edge ``E`` is written into its group's FIFO at edge
``E + 18`` of ``core_clk``, for every sample of an active group. The 18
cycles are 2 at the top (port register, broadcast register) and 16 in the
partition from its input register to the FIFO write. The specification's
limit is 20 cycles. The latency is exactly 18 cycles for every sample, and
checks use that value.

8.3 FIFO and beat order
-----------------------

Each partition has an asynchronous FIFO of 32 entries. One entry holds one
output sample of all four antennas, so every start and stop of the output
falls on a sample boundary. The read side sends each entry as two beats on
consecutive ``dfe_clk<g>`` cycles.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``fe<g>_data[63:32]``
     - ``fe<g>_data[31:0]``
   * - 0
     - antenna 1
     - antenna 0
   * - 1
     - antenna 3
     - antenna 2

Each 32-bit antenna field is ``{yI[15:0], yQ[15:0]}``. ``fe<g>_valid`` is
high for each beat and ``fe<g>_data`` is held at its last value while it is
low. A run is a stretch of consecutive ``dfe_clk<g>`` cycles in which
``fe<g>_valid`` is high, and it carries whole entries back to back. The first
beat of every run is beat 0. A run ends after beat 1 of an entry, except when
a reset ends it, which can happen after beat 0 (section 10).

8.4 FIFO states
---------------

The read side is in one of three states. The period at the head of the FIFO
is the active period of the oldest entry still held.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - Waiting
     - ``fe<g>_valid`` low. Starts running when it sees at least 8 entries of
       the head period. Drains instead when the head period is closed with
       fewer than 8 entries.
   * - Running
     - Sends the entries of one period, two beats each. At an entry boundary
       it goes back to waiting when the next entry starts another period or
       when it sees no next entry. No next entry is an underflow and sets
       ``stat_underflow[g]``, unless the period is closed.
   * - Draining
     - Discards the head period's entries with ``fe<g>_valid`` low, one per
       ``dfe_clk<g>`` cycle, and goes back to waiting at the first entry of
       the next period or when it sees no entry left.

The partition raises its stop once the group is inactive and its pipeline is
empty, and lowers it when the group is active again. With ``E_last`` the
accepting edge of the group's last active sample and ``E_off`` that of the
symbol-start sample of its first inactive symbol, the stop rises at the later
of ``E_last + 27`` and ``E_off + 3``, so at least 9 cycles after the last FIFO
write. It falls at ``E_on + 3``, with ``E_on`` the accepting edge of the
symbol-start sample of the group's next active symbol. A core reset raises it
(section 10.2).

The write side flags the first entry that it writes after a stop as the start
of a period, and the flag is stored with the entry. The read side sees each
change of the stop at the second ``dfe_clk<g>`` edge after it, through a
two-stage synchronizer, and at every edge at which it sees the stop it marks
the write pointer that it sees. Because the stop rises more than one dfe
cycle after the last write, that pointer includes every entry of the ended
period. A period is closed once the read side sees the stop, sees an entry of
the period before the mark, or sees the first entry of a later period.

A run never sends an entry that starts a period, so it ends after the last
entry of its own period however many stops have come and gone, and a stop
that the read side first sees at the edge at which the run reaches that
entry does not extend it. An inactive symbol of 4 samples at the burst rate
gives a stop of only 16 core cycles (``E_off = E_last + 8``, ``E_on = E_last
+ 40``), so the next period's entries can follow while the run of the
previous one is still going out. That run ends at the last of its own
entries without an underflow. When the next period already holds 8 entries,
its run starts with ``fe<g>_valid`` low for one ``dfe_clk<g>`` cycle in
between, or for ``n + 2`` cycles when ``n`` entries of a shorter period lie
between the two and are drained. Under the
rules of section 3.3, entries written before a stop never go out ahead of a
later symbol, and one run never carries samples of two active periods. An
active period of fewer than 8 samples never reaches the start threshold, and
its entries are discarded once it is closed.

The write side writes one entry per sample. It judges the FIFO full from the
read pointer as that pointer arrives through its synchronizer, so an entry is
never overwritten before it is read, and a sample can be dropped while the
read side is freeing an entry. A write can use a freed entry from the fourth
``core_clk`` edge after the ``dfe_clk<g>`` edge of that entry's second beat.
While the write side sees no front-end reset, a sample that finds the FIFO
full is dropped whole and ``stat_overflow[g]`` is set. Section 10.3 gives the
write side during a front-end reset.

The start threshold of 8 entries follows from the timing of the read side.
The write pointer reaches the read side through a two-stage synchronizer. A
run that finds no earlier period in the FIFO starts, with beat 0 on
``fe<g>_data``, at the third ``dfe_clk<g>`` edge after the ``core_clk`` edge
that writes the eighth entry of its period. That is 2 to 3 dfe cycles (8.6 to
13.0 core cycles) after the write. It then takes one entry every two dfe
cycles, which is exactly the nominal sample period of 8.6466 core cycles, and
frees each entry at its second beat. The following table gives the margins
of such a run against the lateness of the period's eighth sample.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Limit
     - Derivation, in core cycles
     - Margin
   * - Later sample, FIFO empty at its turn
     - 7 sample periods, less the one dfe cycle by which the synchronizer
       delay of two entries can differ: 7 x 8.6466 - 4.3
     - 56.2 cycles later
   * - Earlier sample, FIFO full at its write
     - 25 sample periods, less the read side's start (3 dfe cycles), the wait
       for the second beat (1 dfe cycle) and the return of the read pointer
       to the write side (4 core cycles): 25 x 8.6466 - 13.0 - 4.3 - 4.0
     - 194.9 cycles earlier

Rule 4 of section 3.3 takes the late margin, 56 cycles. Each step of the
threshold moves one sample period of margin from one side to the other, and
the remaining 24 entries hold the early side. With the eighth sample at most
24 cycles late (rules 1 and 2), the early margin admits every sample accepted
up to 170.9 cycles ahead of its nominal time, which rule 5 rounds down to
168.

A run that starts behind the run of the previous period reads each entry as a
run of the table would for an eighth sample that is ``L - G x 8.6466 + 4.3``
cycles late at most, with ``L`` that figure of the previous run and ``G`` the
samples of the inactive symbols between the two periods. Rule 3 gives ``G >=
4``, so the figure is at least 30.3 cycles below ``L`` and never above 24
cycles. The later start adds to the late margin, and the early margin still
admits every sample that keeps rule 5. The FIFO therefore never fills under
the rules of section 3.3. The workload's opening burst has 72 samples after
the eighth of the active period (section 3.3), a lead of 46.6 cycles, within
both rules 4 and 5, so no sample of the workload is dropped.

8.5 Latency to the front end
----------------------------

Because ``dfe_clk<g>`` has unknown phase, the time from a FIFO write to the
beat on ``fe<g>_data`` is fixed only within one ``dfe_clk`` cycle (4.07 ns)
at each start of the read side. While a run lasts it is constant. The front
end realigns at each rise of ``fe<g>_valid``.

9 Status bits
=============

The status bits are sticky flags held at the top, outside every clock gate.
Each is set by its event and cleared by a control write whose mask selects
it. A clear accepted at edge ``C`` clears the selected bits at edge ``C + 3``.
An event that sets its bit at that same edge leaves the bit set, and an event
at a later edge sets it again. The status order for the clear mask and the
edge at which each event sets its bit are given in the following table, with
``E`` the accepting edge of the sample concerned and ``D`` that of the beat at
which a packet's fault shows (section 4.4).

.. list-table::
   :header-rows: 1
   :widths: 11 22 37 30

   * - Mask bits
     - Port
     - Set when
     - Set at
   * - ``[3:0]``
     - ``stat_overflow[3:0]``
     - A sample is dropped at a full FIFO
     - ``E + 19``
   * - ``[7:4]``
     - ``stat_underflow[3:0]``
     - A running read side finds the FIFO empty before its period is closed
       (section 8.4)
     - The fourth ``core_clk`` edge after the ``dfe_clk<g>`` edge at which
       it is found, which is the edge at which ``fe<g>_valid`` falls to end
       the run
   * - ``[11:8]``
     - ``stat_ramp_cut[3:0]``
     - A ramp is cut (section 7.3)
     - ``E + 4``, for the body-start sample
   * - ``[12]``
     - ``stat_bad_packet``
     - A malformed packet is dropped
     - ``D + 3``, one edge after the decoder takes that beat. A payload beat
       held in the holding register is taken at ``Y + 5`` (section 5.5), and
       its flag is set at ``Y + 6``
   * - ``[13]``
     - ``stat_slot_error``
     - A slot timing error (section 6.3)
     - ``E + 2``, for the symbol-start sample
   * - ``[15:14]``
     -
     - Reserved
     -

For ramp cuts, malformed packets and slot errors the outcome of a clear
therefore follows port order, because no beat is accepted in the 7 cycles
after a sample, and none while a faulty beat is held. A clear accepted before
the beat that causes the event leaves the bit set, and one accepted after it
clears the bit. An overflow reaches its bit only after its sample has passed
the pipeline, so a clear accepted up to 16 cycles after the overflowing
sample leaves ``stat_overflow[g]`` set. An underflow sets its bit at a
``core_clk`` edge that follows from the front-end clock. A clear leaves
``stat_underflow[g]`` set when its edge ``C + 3`` is not later than that edge,
and clears it otherwise, as for every bit. A partition's clock gate stays open
until its pending events have reached the top.

10 Resets
=========

10.1 Reset lengths
------------------

Every reset must be held low for at least its minimum length, with all clocks
running. The lengths are derived in the design plan, section 6.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
   * - ``dfe_rst_n<g>``
     - 8 ``dfe_clk<g>`` cycles

10.2 Core reset
---------------

While ``core_rst_n`` is low, ``s_axis_tready`` is low (from the falling edge,
asynchronously), no beat is accepted, and from the first ``core_clk`` edge the
status bits read 0. The core reset clears the slot timing, the schedule, the
control registers, the weight sets in the partitions, any packet in progress
and the write side of every FIFO. The SRAM contents are kept. The outcome for
each operation that a core reset can meet is given in the following table,
with ``L`` the accepting edge of a weight-set write's last beat.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - In progress at the fall of ``core_rst_n``
     - Outcome
   * - A beat offered and not yet accepted
     - Not accepted at any edge from the fall on, however close the fall
       comes to that edge.
   * - A sample accepted and not yet written to its FIFO
     - Lost in every group.
   * - Entries in a FIFO
     - The read side sees the write side's reset through a synchronizer. It
       goes on sending entries until ``fe<g>_valid`` falls at the third
       ``dfe_clk<g>`` edge after the fall, which can end the run after beat 0
       of an entry, and discards the rest.
   * - A configuration packet whose last beat the decoder has not yet
       taken (section 5.5)
     - Dropped without a flag. This includes a last beat accepted at the
       edge before the fall or at the one before that.
   * - A schedule or control write
     - Every schedule entry and ``ramp_step`` take their reset values,
       however shortly before the fall the write was accepted.
   * - A weight-set write whose burst has not ended
     - Word ``q`` of the burst (section 5.3) is written to both SRAMs at
       edge ``Y + 2 + q``, with ``Y`` the edge at which the burst takes the
       SRAM pair (section 5.5), and only if ``core_rst_n`` is still high at
       edge ``Y + 1 + q``. Words 0 to ``k - 1`` of the beam therefore hold the
       new set and the other words keep their old contents, with ``k`` the
       number of the edges ``Y + 1`` to ``Y + 4`` that come before the fall.
       A fall before edge ``L + 4`` leaves the beam unchanged, and a fall
       after the edge at which the decoder's busy ends, at most ``L + 14``,
       leaves the whole set written. A beam written in part must be written
       again.
   * - A load
     - Abandoned. The partition's sets are zero.
   * - A ramp
     - Ends with every set at zero, so the first ramp after the reset starts
       from zero.
   * - A status event that has not reached its bit
     - Lost.

After ``core_rst_n`` rises, ``s_axis_tready`` rises as section 3.1 gives, and
every group stays inactive until a slot start and a completed load
(section 6.2). The schedule and ``ramp_step`` must be written again. The top
releases the partitions' ``core_rst_n`` at the second ``core_clk`` edge after
the rise, and each partition leaves reset two edges later, at the fourth. The
write side of each FIFO accepts samples from the thirteenth edge after the
rise, and the read side leaves its hold at the second ``dfe_clk<g>`` edge
after its partition leaves reset. A group is active only after a slot start
and a completed load (section 6.2), so no sample reaches a FIFO that early.

10.3 Front-end reset
--------------------

``dfe_rst_n<g>`` resets the read side of group ``g`` and, through a
synchronizer, the write side of the same FIFO. The other groups, the stream,
the weight table and the loads and ramps of group ``g`` go on. The status
bits are not affected by the reset itself. The outcome for each operation
that a front-end reset can meet is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - In progress at the fall of ``dfe_rst_n<g>``
     - Outcome
   * - A run on ``fe<g>_data``
     - ``fe<g>_valid`` falls at the first ``dfe_clk<g>`` edge after the fall,
       which can end the run after beat 0 of an entry. ``fe<g>_data`` holds
       its last beat.
   * - Entries in the FIFO
     - Lost, together with the samples written before the write side sees
       the reset.
   * - Samples of group ``g`` arriving at the write side
     - The write side sees the reset from the third ``core_clk`` edge after
       the fall. From that edge on it drops every sample of the group until
       it sees the read side leave reset. It clears its pointer at that edge
       and holds the FIFO empty after it. Samples dropped while the FIFO is
       held empty are not overflows.
   * - An underflow found by the read side just before the fall
     - Reported as usual (section 9) if ``dfe_rst_n<g>`` is still high at
       the first ``core_clk`` edge after the ``dfe_clk<g>`` edge at which it
       was found, and not reported if the fall comes before that edge.

After ``dfe_rst_n<g>`` rises, the read side leaves reset at the second
``dfe_clk<g>`` edge, and the write side takes samples again from the third
``core_clk`` edge after that ``dfe_clk<g>`` edge. A sample whose FIFO write
(section 8.2) comes earlier is dropped. The read side then waits for its start
threshold as after any restart.

When a core reset and a front-end reset overlap, each side of the FIFO
follows both sections. The write side takes samples only once its own core
reset has ended as section 10.2 gives and it sees the read side out of reset,
and the read side runs only once its front-end reset has ended and it sees
the write side out of reset.

The write side counts every sample of the group as lost to the reset from
the first core cycle in which it sees ``dfe_rst_n<g>`` low. In that cycle
the reset comes first: a sample that meets a full FIFO there is dropped with
the reset and sets no ``stat_overflow[g]``. Only a sample dropped at a full
FIFO while the write side sees both sides out of reset is an overflow.

10.4 Scan
---------

With ``scan_mode`` high every flop is clocked by ``scan_clk``, every reset
synchronizer passes its reset input straight through, and with ``scan_en``
high every clock gate is open. The block is then a set of scan chains from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 and 1 hold the top's flops, and
chains ``2 + 4g`` to ``5 + 4g`` those of partition ``g`` (three of its core
side, then its front-end side). The implementation flow stitches the chains,
so in the RTL ``scan_in`` has no load and ``scan_out`` is driven low. In
functional mode ``scan_out`` carries no defined value.

11 Partition ports
==================

``bf_partition`` is placed four times, as ``u_part0`` to ``u_part3``. It has
one parameter, ``N_MAC``, the number of complex multipliers (2 or 4). The
block is built with 2. ``N_MAC`` changes no port behaviour, so this
specification holds for both values. The ports
are listed below, with widths in bits. The top drives every core-side input
from a register, and for these inputs the reset column gives the value that
the top holds during a core reset. ``P`` is the partition edge at which a
sample's ``bc_valid`` is sampled high, which is ``E + 2`` for a sample
accepted at the top at ``E``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 11 8 50

   * - Port
     - Width
     - Dir
     - Clock
     - Reset
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     -
     - The partition's branch of core_clk, behind its regional gate
   * - ``core_rst_n``
     - 1
     - in
     - async
     -
     - Core reset from the top's synchronizer, whose release the partition
       synchronizes again. It is asserted asynchronously, and the partition
       leaves reset at its second edge after the input rises
   * - ``bc_data``
     - 128
     - in
     - core_clk
     - held
     - Broadcast sample, layout as ``s_axis_tdata``, loaded only with a sample
   * - ``bc_sym``
     - 1
     - in
     - core_clk
     - 0
     - Symbol-start marker of the broadcast sample, valid with
       ``bc_valid``
   * - ``bc_body``
     - 1
     - in
     - core_clk
     - 0
     - First body-start marker of the symbol, given only with valid slot
       timing. It is set for every group, and a partition uses it only
       with its own ``bc_valid``
   * - ``bc_valid``
     - 1
     - in
     - core_clk
     - 0
     - Sample valid and group active
   * - ``wl_valid``
     - 1
     - in
     - core_clk
     - 0
     - Load beat valid
   * - ``wl_index``
     - 3
     - in
     - core_clk
     - held
     - Pair index ``p`` of the beat, 0 to 7 in order
   * - ``wl_data``
     - 48
     - in
     - core_clk
     - held
     - ``{W[2p+1], W[2p]}``, each ``{I[11:0], Q[11:0]}``
   * - ``ctl_ramp_step``
     - 5
     - in
     - core_clk
     - 18
     - Ramp step length, a level sampled at edge ``P`` of each symbol-start
       sample
   * - ``ctl_active``
     - 1
     - in
     - core_clk
     - 0
     - Group active in the symbol of the latest sample. The top drives it
       from edge ``E + 1`` of each symbol-start sample, together with that
       sample's ``bc_*``, and holds it between samples. The partition uses
       it only for its stop (section 8.4)
   * - ``st_overflow``
     - 1
     - out
     - core_clk
     - 0
     - High for one cycle from edge ``P + 16`` of a sample that is dropped
       at a full FIFO
   * - ``st_underflow``
     - 1
     - out
     - core_clk
     - 0
     - High for one cycle from the third ``core_clk`` edge after the
       ``dfe_clk`` edge at which the read side finds an underflow
   * - ``st_ramp_cut``
     - 1
     - out
     - core_clk
     - 0
     - High for one cycle from edge ``P + 1`` of the body-start sample that
       cuts a ramp
   * - ``st_idle``
     - 1
     - out
     - core_clk
     - 0
     - Pipeline empty, FIFO empty as seen by the write side, read side not
       running and holding no entry to discard, and no event or reset
       handshake pending. It falls at the edge at which the partition
       samples ``bc_valid`` or ``wl_valid`` high, and it rises at the first
       edge at which all of these hold again. From the third ``core_clk``
       edge after ``dfe_rst_n`` falls, it is low until the write side takes
       samples again (section 10.3). The partition's clock may stop from the
       edge after it rises
   * - ``dfe_clk``
     - 1
     - in
     -
     -
     - Front-end clock of the group
   * - ``dfe_rst_n``
     - 1
     - in
     - async
     -
     - Front-end reset of the group
   * - ``fe_data``
     - 64
     - out
     - dfe_clk
     - held
     - Output beat
   * - ``fe_valid``
     - 1
     - out
     - dfe_clk
     - 0
     - Output beat valid
   * - ``scan_clk``
     - 1
     - in
     -
     -
     - Clock of the front-end side in scan mode. The top drives it from the
       partition's gated core clock while ``scan_mode`` is high and holds it
       low otherwise, so that in scan mode both sides of the partition share
       one clock path
   * - ``scan_en``
     - 1
     - in
     - static
     -
     - As at the top
   * - ``scan_mode``
     - 1
     - in
     - static
     -
     - As at the top
   * - ``scan_in``
     - 4
     - in
     - scan_clk
     -
     - Chains 0 to 2 on the core side, chain 3 on the front-end side
   * - ``scan_out``
     - 4
     - out
     - scan_clk
     - none
     - Outputs of the same chains

A ``bc_valid`` sampled high at partition edge ``P`` is written into the FIFO at
edge ``P + 16``. ``bc_valid`` is high in at most one of any 8 consecutive
cycles. A load is eight beats with ``wl_index`` 0 to 7 on consecutive cycles,
at least one cycle after the ``bc_body`` that started it. The top registers
each ``st_overflow``, ``st_underflow`` and ``st_ramp_cut`` event into its
status bit at the next edge (section 9).

The top runs the partition's clock at every edge at which the partition
samples ``bc_valid`` or ``wl_valid`` high or a change of ``ctl_active``, at
every edge while ``st_idle`` is low or an ``st_*`` event is high, and while
the group's front-end reset is seen in the core domain. It holds the gate
open for 4 further cycles after the last of these, so the clock stops at the
earliest from the sixth edge after ``st_idle`` rises. A core reset opens
every gate.
