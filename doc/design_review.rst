==========================
Mataranka-BF design review
==========================

1 Findings
==========

The first findings came from a review of the requirements and the plan
before design work, the second from cases worked through the plan later,
and the third from the closure of the routed design. Each finding below gives the failing case, its severity, the fix
or the reason for none, and the bench run or flow run that covers it. The
bench runs are those of the top-level testbench, named by their ``+test``
argument. The status column says whether that run passes on the RTL, or
names the latest flow or sign-off run that covers the case; a run that
passes covers the case only as far as its checks reach.

1.1 First review
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Loading the next set at the symbol start overwrote the set being
       ramped to, so beams A, B, C in three symbols put C on the air in the
       second symbol.
     - high
     - Loads start at the first body start of a symbol; the partition holds
       old, new and working sets.
     - ``test=ramp``
     - passes on RTL
   * - R2
     - A gated partition lost the edges of a load, of the first sample and of
       a front-end reset during an inactive symbol.
     - high
     - Per-partition ``bc_valid``; the gate enable includes loads in flight,
       ``st_idle`` and unacknowledged resets; enable registers reset open.
     - ``test=pattern``
     - passes on RTL
   * - R3
     - A load between the words of a weight-set write read a mix of old and
       new weights.
     - medium
     - The set is buffered and written as one burst; a load and a burst never
       interleave; the outcome follows port order.
     - ``test=loadwrite``
     - passes on RTL
   * - R4
     - An SRAM clock lagging its registers needed about five hold buffers on
       each of about 460 inputs.
     - high
     - SRAM clock pins lead their input registers by about 40 ps.
     - Top sign-off hold at FF
     - passes in run r31 (top hold +1.5 ps at FF)
   * - R5
     - 80 ps inside a partition plus 25 ps between partition pins exceeded
       the 100 ps domain skew.
     - medium
     - Partitions built to 60 ps; SRAM pins count in the domain figure.
     - Clock tree script on the routed top
     - passes in run r31 (domain 84.8 ps at SS, inside a partition
       40.0 ps)
   * - R6
     - Only the Gray pointers were bounded; storage-to-register paths had
       shrinking windows and clock groups would remove every bound.
     - medium
     - Every core-to-dfe path carries a one-period maximum delay with a hold
       false path and a reason.
     - Sign-off ``constrained``, ``exceptions``, ``crossings``
     - passes in run r31's partition sign-off
   * - R7
     - The gate-enable budget counted the gate's own delay as lead.
     - low
     - Budget restated (plan, section 5.4).
     - Setup on enable paths at SS
     - passes in run r31 (worst enable path +316.9 ps at SS)
   * - R8
     - Synthesized gates had their test-enable tied low, so chains skipped
       edges in shift.
     - medium
     - Every gate's test-enable is ``scan_en``.
     - Floorplan and scan check; scan shift simulation
     - check passes in every landing check; shift simulation passes
       through all 18 chains of the top and 4 of the partition in run r31
   * - R9
     - A beat transferred on the edge of a reset; the symbol index restarted
       wrongly after a mid-slot reset; a missing slot start indexed entry 14.
     - medium
     - TREADY gated by the asynchronous reset; groups inactive until a slot
       start and a completed load; slot errors per the interface
       specification, section 6.3.
     - ``test=slot``
     - passes on RTL
   * - R10
     - 132.8 MSps cannot be seen at a front end that carries 122.88 MSps, and
       overflow was unspecified.
     - high
     - Workload opens with a back-to-back burst and prints the accepted
       rate; overflow drops a whole sample and sets a status bit.
     - ``test=workload``, ``test=overflow``
     - passes on RTL
   * - R11
     - A FIFO restart fixes the front-end latency only within one dfe cycle.
     - medium
     - Accepted: the dfe phase is unknown; the bound is specified and the
       front end realigns on each rise of ``fe<g>_valid``.
     - ``test=restart``
     - passes on RTL
   * - R12
     - FIFO depth, threshold and the late-sample bound were not derived.
     - medium
     - Specified with the lateness bound (see S1).
     - ``test=cfgload``
     - passes on RTL
   * - R13
     - A status clear or control change sent while a partition was gated was
       lost.
     - medium
     - Sticky status at the top outside every gate; controls are levels.
     - ``test=status``
     - passes on RTL
   * - R14
     - TREADY low for the rest of a slot left no cycles for configuration;
       a TREADY from TVALID had 151 ps.
     - low
     - Window counted from each sample; TREADY from a register with a
       holding register for configuration beats.
     - ``test=cfgheld``
     - passes on RTL
   * - R15
     - Ramp end, tie rounding, scaling, saturation and start-up were not
       exact.
     - low
     - Specified exactly in the interface specification, sections 7 and 8.1.
     - ``test=ramp``
     - passes on RTL

1.2 Second review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A bound on configuration beats per gap let legal traffic delay every
       sample by a cycle and drain the FIFOs over a table reload.
     - high
     - The bound is on each sample's lateness against its nominal time, with
       configuration beats only where no sample waits; threshold and depth
       derived from it.
     - ``test=cfgload``
     - passes on RTL
   * - S2
     - A restart between the two beats of a sample swapped the antenna pairs
       with no status.
     - high
     - A FIFO entry holds a whole sample, so every start and stop falls on a
       sample boundary.
     - ``test=review2``
     - passes on RTL
   * - S3
     - Samples left below the start threshold were sent ahead of the next
       active symbol.
     - medium
     - A stop drains the FIFO regardless of the threshold before the group
       is active again.
     - ``test=review2``
     - passes on RTL
   * - S4
     - Recovery from a lost slot start contradicted itself and could send a
       stale set.
     - medium
     - Every slot start sets the index to 0; after an error the next slot
       start is accepted and groups return after a completed load.
     - ``test=review2``, ``test=slot``
     - passes on RTL
   * - S5
     - A scheduled stop looked like an underflow, and its event was held
       behind the closed gate.
     - medium
     - An empty FIFO under a stop is not an underflow; the gate stays open
       until ``st_idle`` shows the read side drained and events delivered.
     - ``test=review2``
     - passes on RTL
   * - S6
     - A stop that lasts only a few dfe cycles (an inactive symbol of 4
       samples at burst pace after a source stall left 3 entries waiting)
       ends the drain early, and an old entry is sent first in the next active
       symbol. Found by a testbench probe outside the twelve runs.
     - medium
     - The read side keeps the write pointer seen during the stop and drains
       or sends every entry up to it, however short the stop. A run ends
       after the last of them.
     - ``test=review2``
     - passes on RTL
   * - S7
     - After the workload's opening burst, a source that returns to its own
       timeline made every group underflow once, although it kept the
       lateness rule. The run had started on a sample about 32 cycles early.
       A threshold of 4 entries covers 3 x 8.6466 - 4.3 = 21.6 cycles of
       swing, not the 34.6 first claimed, which is less than the 24 cycles of
       lateness allowed even without a burst.
     - high
     - Start threshold raised to 8 entries, which gives 56 cycles of margin
       each way from a period's eighth sample. The source rules bound the
       lateness within an active period to that, and the FIFO derivation is
       redone (interface specification, sections 3.3 and 8.4).
     - ``test=restart``, ``test=workload``
     - passes on RTL

1.3 Closure review
------------------

These findings come from the flat timing, the congestion map and the
mutant runs of the routed design. They are covered by flow runs and sign-off
runs rather than bench runs, so the status column names the run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - In shift mode ``core_rst_n`` kept the functional bound of one core
       period through both levels' reset bypasses, on paths that scan_en
       cuts off from every D pin while the chains shift. Flat timing missed
       setup by 42.6 ps at SS on 463 endpoints (run r18).
     - medium
     - The tester drives ``core_rst_n`` on ``scan_clk`` like the stream
       inputs, so shift mode times it as an input with 2.5 ns of budget
       (3.0 ns at the partition pin); the one-period bound stays in
       functional mode (plan, section 6).
     - flat timing and sign-off, shift mode, every corner
     - passes in run r19 (+363.7 ps at SS)
   * - C2
     - In shift mode the partition's front-end registers are clocked from
       its ``scan_clk`` pin and its core side from its ``core_clk`` pin,
       which the partition's own constraints took as arriving together.
       The top's pins differ by up to 11.7 ps either way, and the derate
       on the unshared part adds up to 16.4 ps, so flat timing missed hold
       by up to 2.8 ps at FF (run r18).
     - low
     - The partition's shift constraints name ``scan_clk`` apart on its
       ``scan_clk`` pin and give paths between the two sides 25 ps of hold
       window (plan, section 5.2), which the partition's repair then covers.
     - flat timing, shift mode, every corner
     - passes in run r19 (+4.1 ps at FF)
   * - C3
     - About 700 gates of the schedule table's read multiplexer and the
       decoder's output logic, left outside the shared logic fence, packed
       along its south edge at 70 to 78% density; global routing at the top
       overflowed there (119 in run r18, 46 in a probe).
     - medium
     - The fence takes every gate fed only from its members.
     - the top's global route
     - no overflow in run r19
   * - C4
     - The bench passed mutants that keep a partition's regional gate open
       in idle symbols (partition 7 and 99), and one that flags an overflow
       for a sample lost to a front-end reset (partition 23), whose outcome
       the interface specification did not settle.
     - low
     - A bench of the partition on its own follows its gate and
       ``st_idle`` against the model; interface specification, section
       10.3, settles that the sample is lost with no overflow, and the
       overflow run tests it. The top's clock-gate survivors keep a gate
       open inside ``bf_top``, which no bench may read, and stay listed.
     - sign-off mutants at both levels
     - 29 of 30 caught at the partition in run r31, 28 of 30 with the release bars, which leave out the partition's own bench

   * - C5
     - The port buffer stage left the port's name on the net of the old
       driver when that net already bore it, so the written netlist drove
       the top's ``scan_out[0]`` from both the old driver and the new
       buffer, and the flat checks found 7 drivers without parasitics
       (run r22).
     - high
     - The old net is renamed and the port's name goes to the new net.
     - check-clocks on r22's routed top, sign-off LVS and equivalence
     - netlist mended on r22's database
   * - C6
     - The legalization that brings the tree's cells back into their
       fences came after the last trim of the top's leaves and spread them
       from within 12 ps of their target to 84.4 ps, putting the domain's
       tree estimate at 100.3 ps (run r23).
     - medium
     - The leaves are trimmed once more on the legal placement.
     - the tree step's skew terms (FLW-0068)
     - 93.6 ps on r23's placement
   * - C7
     - Routing added about 18 ps to the domain's skew estimate of the tree
       step, with an SRAM clock pin earliest, and r22 read 112.7 ps at SS
       against the limit of 100 ps. Holding the SRAM pins back to the
       planned lead left 20 hold misses at their inputs.
     - medium
     - The top's ECO trims, on the extracted design, each regional gate of
       the SRAM pairs or configuration whose registers come early against
       the top's mean (FLW-0072, plan, section 5.3); the SRAM lead itself
       is kept, since their inputs' hold at FF needs it.
     - check-clocks
     - 73.8 ps at SS in run r25
   * - C8
     - Partition 3's ``scan_clk`` pin arrived 32.0 ps before its
       ``core_clk`` pin in shift mode at SS after routing, outside the
       partition's 25 ps hold window (run r19).
     - low
     - The top's ECO puts the buffer that brings the pins nearest ahead of
       a ``scan_clk`` pin that leads by more than 8 ps (plan, section 5.2).
     - the clock tree report, shift mode
     - 0.5 to 6.3 ps on r19's routed top
   * - C9
     - The ECO's hold cell pass named only failing endpoints, so paths
       that the threshold swaps left between 0 and the hold margin got no
       cell: the top's hold at FF read +0.4 ps on the ECO's own timing,
       against a margin of 4 ps, and +0.05 ps at sign-off (run r25).
     - medium
     - Every endpoint within the margin is named.
     - the ECO's report (FLW-0027) and sign-off hold at FF
     - +4.0 ps on the ECO's timing of r25's routed top (probe r26)
   * - C10
     - Placement left the last buffer of some output ports far from the
       port (222 um at the top's ``scan_out[5]``). A timing view applies
       the external load at that buffer, flat timing at the far end of
       its wire, and the top's view of ``scan_out[2]``, driven from
       139 um away, was 12.0 to 12.7 ps optimistic (run r25).
     - medium
     - Each output whose driver stands more than 20 um from the port gets
       a buffer beside the port in the port buffer stage.
     - views-check
     - every arc within 2 ps on r25's top with the new port buffers
       (probe r26), within 2.4 ps in run r28
   * - C11
     - Routing the ECO's clock trims changed the load of the clock nets
       they sit on and moved other branches: one branch came 4.5 ps later,
       and the top's hold at FF went from +4.0 ps on the ECO's timing to
       -1.7 ps after its routing (probe r26).
     - high
     - A second ECO round extracts the routed result again and repairs
       setup and hold only (plan, section 5.3).
     - sign-off hold at FF and SS
     - +4.3 ps at FF after the second round (probe r26); +4.2 ps at FF
       in run r28's sign-off
   * - C12
     - The scan restitch after the clock tree moved the input of a
       scan_out port's buffer to the new chain end, and a slew buffer that
       placement repair had hung on the port's net went with it: the top's
       ``u_cfg_decoder.pair_q[93]_reg`` took ``beat_data[121]`` in place of
       ``hold_data[121]``, and sign-off failed equivalence and every gate
       simulation (run r27).
     - high
     - Where the port's net has loads of its own, the port itself moves and
       the buffer keeps its logic (scan_stitch.tcl).
     - sign-off equiv, rtl and gatesim
     - pass in run r28
   * - C13
     - Two clean builds of one commit gave different layouts: a rebuild of
       release 1.0 read the partition's setup 2.9 ps lower and the top's
       wire length 4.8% under r29's, and failed the record check. The
       partition's floorplan put the front-end fence's members in the
       order of their handles' text, which holds memory addresses, and
       every later stage follows that order (run r30).
     - high
     - Lists of design objects are sorted by name in the floorplan, the
       top's reset repair and the ECO; every layout stage runs at a fixed
       thread count and on the C library's generic maths path; make
       stage-sums and compare-builds compare every stage of two builds.
     - compare-builds between two clean builds
     - every stage's database of both levels equal between two clean builds in run r31, and between r34's build and a clean build of release 1.1 in run r35; the top's Liberty views differ in text order (C15)
   * - C14
     - Flat timing in functional mode listed all 416 front-end registers as
       clocked by more than one clock (run r29). The only clock in the
       timer's arrivals there is ``dfe_clk<g>``; the second came through
       the ``scan_clk`` pin gates, which ``scan_mode`` holds low, and left
       the list only when those gates were disabled before the constraints
       were read.
     - low
     - Flat timing disables the four gates in functional mode before the
       constraints (plan, section 7).
     - flat-timing, functional mode
     - no register listed twice in functional mode on the layouts of r29 and r31, slacks unchanged; shift mode still lists the 416
   * - C15
     - The top's Liberty views at TT and FF differed between two clean
       builds of one commit (run r31). Read as sets of timing groups, the
       views hold the same groups with the same values; the OpenSTA
       session at 8 threads lists ``scan_en``'s groups, and at TT those of
       ``dfe_rst_n0`` to ``dfe_rst_n3``, in another order.
     - low
     - The top's views are written at one thread (flow/views.mk), where
       three sessions of each corner gave equal files.
     - compare-builds between two clean builds
     - open: a clean build of release 1.1 wrote all six of the top's views
       with their timing groups in another order than r34's build, at one
       thread, with the same groups and values (run r35); three sessions on
       one build repeat, but sessions of two builds do not
   * - C16
     - The detailed router, run on the edited partition database for
       ECO 1, reworked the wires of 14,603 of its 28,426 nets around the
       patch's 94 cells (run r32), where the ECO is to route only the nets
       that it touches.
     - high
     - The ECO's router reads every other net as special wiring from a DEF
       of the edited database and routes the touched nets alone; a held
       net that the new routes cannot pass is routed in a further round,
       and the routed nets' wires are encoded back into the database
       (eco/eco_route.py, eco/eco_splice.py).
     - sign-off frozen (nets_rerouted) and routing of bf_partition_eco1
     - see run r32
   * - C17
     - A load followed 8 or 9 edges later by a second load read its last
       words (weight pairs 6 and 7) at the second load's addresses, since
       the weight store addressed the running load from the timer's
       ``ld_beam``, which the next request rewrites two edges after its
       body start.
     - high
     - The weight store holds the load's beam from the edge at which the
       load takes the SRAM pair.
     - ``ramp+loadload``
     - fails on the RTL before the fix, passes after it (run r33)
   * - C18
     - Around an inactive symbol of 4 samples, a period at rule 4's early
       limit overflowed the 16-entry FIFO: its run started only after the
       previous period's tail had gone out, with 11 of its own entries
       queued.
     - high
     - 32 entries, with the margins derived again and rule 5 bounding the
       lead that bursts in several periods build (interface
       specification, sections 3.3 and 8.4).
     - ``saturation+shortidle``
     - fails on the RTL before the fix, passes after it (run r33)
   * - C19
     - A second stop seen before the read side passed the first stop's
       mark moved the one mark to the second period's end, so one run
       carried two periods and a period of 4 samples went out.
     - high
     - The first entry after a stop carries a flag, and a run never sends
       a flagged entry.
     - ``restart+twostops``
     - fails on the RTL before the fix, passes after it (run r33)
   * - C20
     - The partition's front-end band, sized for the 32-entry FIFO at the
       core's utilization, left the rest of the core at 71% before repair.
       Cells packed to 97% along the band's north edge, and the detailed
       route had not converged after 30 iterations (run r33).
     - high
     - The FIFO and the front-end registers are placed without a region,
       and global routing keeps 45% of M2 and 35% of M3 for the detailed
       router.
     - partition layout
     - 0 violations after 5 iterations of detailed routing (run r34)
