# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of release 1.0.1 (run r31, commit 3a3af55), 320.544 x 159.840 um.

## Release and status

Release 1.0.1 is commit 3a3af55, signed off at both levels with every
clock target met, from builds that repeat stage by stage (run r31). The
targets table below gives its figures.

Release 1.1 is in progress and not released. Its RTL is on main: the
symmetric output clamp (interface specification, section 8.1), a load
that keeps its beam when the next load is requested before it ends
(section 5.4), and a 32-entry output FIFO in which each run carries one
active period (section 8.4), with rule 5 of section 3.3 bounding how far
ahead of its timeline the source may run. The testbench has a directed
test of each of the three faults that these mends close (design review
C17 to C19), and each fails on the RTL before its mend (run r33). Every
bench run, coverage and mutants pass at both levels on the mended RTL.

The deeper FIFO takes the partition from 25,583 to 29,509 synthesized
cells, so both outlines follow the 62% rule again (design plan, section
11.1): the partition is 81.648 x 104.760 um (62.05% at the floorplan)
and the top 355.104 x 170.640 um. The outline goals of the locked limits
(6,860 and 51,240 um2) were set for the 16-entry design, and
signoff/pending lists both. Run r33 built the partition of commit 4424220 to global route with
no overflow (36.6% of resources used, against 30.3% in r29), but its
detailed route did not converge: after 30 iterations in 5.5 hours it
still had 604 violations, twice falling back to thousands, and the run
was stopped. The top has been placed on the placed partition's views
only. Neither level of the new layout has GDS, views or a sign-off
verdict yet (see Open).

ECO 1 on release 1.0.1's layout (run r32) is superseded by this layout:
its patch is now part of rtl/ and tb/, and make and CI no longer include
its stages. eco/ keeps its patch and scripts, and
signoff/bf_*_eco1.toml and designs/bf_*_eco1.json its sign-off
configurations; they run at commit 3da92c4 (`make eco1` on a kept build
of release 1.0.1), where its routing of the partition was not closed.

Run r31 built release 1.0.1 twice from clean clones on empty build
folders, side by side. Build A was `make signoff SIGNOFF_FLAGS=--record
THREADS=6 SIGNOFF_PART_THREADS=4`, one command from 12:19 to 18:27
(6 h 8 min), and ended "signoff: every step passed": both levels to GDS,
SIGNOFF PASS at both (partition 27 checks, top 29), the hand-off views,
every own check with its fault target, the clock tree report and the
stage checksums. Build B ran the flow to GDS and the views. `make
compare-builds` found every stage's database, both netlists, the SPEF,
the GDS and every partition view equal between A and B. Four of the
top's views differ as text: its Liberty views at TT and FF list
`scan_en`'s timing groups in another order, with the same groups and
values (design review C15). `signoff run --release` passed at both
levels on build B (partition 28 checks, top 30) against the
runs/signoff.csv that A's `--record` runs wrote, with its record check
at 16 of 16 items at each level (record runs/r31_release.rst). Build
A's stage sums are committed as runs/r31_stage_sums.txt.

Release 1.0 (commit d931a6c, run r29) did not repeat: its partition's
floorplan put the front-end fence's members in the order of their
handles' text, which holds memory addresses, and a rebuild elsewhere
failed the top's record check. Run r30 ran each stage of both levels
again on r29's inputs and found every other stage repeating exactly
(design review C13). Release 1.0.1's RTL, constraints and outlines
are those of commit 3a3af55; main has since changed all three for
release 1.1, so main no longer rebuilds release 1.0.1. The landing
checks of main are given under Open.

Every layout stage and timing view runs at 8 threads (`LAYOUT_THREADS`
in flow/flow.mk, which the command line cannot change), with
`OMP_NUM_THREADS` at 8 and the C library's maths on its generic path
(`GLIBC_TUNABLES`), whatever the machine. `THREADS` and
`SIGNOFF_PART_THREADS` set only how many check and sign-off jobs run
side by side. The one make variable that changes the layout is
`PART_VIEW_DB`: the landing checks set it to `3_place`, which builds the
top on the placed partition's views. `FLOW_HOME` names the ASAP7
platform that every stage reads.

The targets table is release 1.0.1's. Figures are from run r31's build A, whose databases equal build B's.
Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified
uncertainty, hold at FF and SS. Clock figures are nominal, from
check-clocks on the final netlists and SPEF of both levels timed flat.
Figures marked (e) are estimates, because the load at the SRAMs' clock pins
comes from the SRAM's typical model at every corner, and an SRAM clock pin
is the earliest sink of `core_clk` (integration notes, section 3.2).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Two clean builds of one commit | equal | every stage's database, netlist, SPEF and GDS of both levels equal, and the partition's views; the top's Liberty views at TT and FF list `scan_en`'s timing groups in another order, with the same groups and values | r31, compare-builds |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with the release bars 28 | r31 |
| Partition setup (SS), hold (FF and SS), both modes | 0 ps | setup +10.9 ps (func), +446.4 ps (shift); hold +4.2 ps FF, +16.7 ps SS (both modes) | r31, sign-off |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars 30 | r31 |
| Top setup (SS), hold (FF and SS), both modes | 0 ps | setup +1.4 ps (func), +758.3 ps (shift); hold +1.5 ps FF, +5.6 ps SS (both modes) | r31, sign-off |
| Flat timing of both levels, both modes, SS, FF, TT | 0 ps | func: setup +1.4 ps, hold +1.5 ps (FF), +5.6 ps (SS), +9.7 ps (TT); shift: setup +357.4 ps, hold +1.5 ps (FF), +5.6 ps (SS), +9.7 ps (TT) | r31, flat-timing |
| core_clk insertion (e) | at most 600 ps | 529.8 ps SS, 299.6 ps FF, 380.5 ps TT | r31, check-clocks |
| core_clk skew over the domain (e) | at most 100 ps | 84.8 ps SS, 51.0 ps FF, 61.1 ps TT | r31, check-clocks |
| core_clk skew inside each partition | at most 80 ps | 39.8 to 40.0 ps SS, 24.6 to 24.7 ps FF, 29.5 to 29.8 ps TT | r31, check-clocks |
| Partition core_clk pins | within 25 ps | 4.4 ps SS, 12.0 ps FF, 8.4 ps TT | r31, check-clocks |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 295.9 ps, 10.5 ps (SS) | r31, check-clocks |
| Gate enables | one cycle from the symbol timer's register | each regional gate's ENA driven straight from its enable register, which flat timing names as the startpoint at ENA; worst enable path +316.9 ps at SS; no RTL assertion states it (see Open) | r31, flat-timing |
| Regional gates | nine (four partitions, four SRAM pairs, configuration) | nine, each with its SE on scan_en | r31, check-clocks |
| Layer input to FIFO write | at most 20 core cycles | 18 cycles, asserted on every sample | bench, RTL assertion |
| Flops behind clock gates | at least 85% | partition 99.2%, top 89.3%, whole block 98.3% | r31, check-cells |
| SLVT share of cells | at most 35% | partition 4.5%, top 1.8%, whole block 4.4% | r31, check-cells |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.35%, top 0.98% | r31, sign-off |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | r31, sign-off bench |
| Partition cells | planned 22,000 | 25,583 synthesized, 28,529 placed | r31 |
| Top cells | planned 9,000 | 6,333 synthesized, 8,573 placed; over both levels (four partitions and the top) 108,665 synthesized and 122,689 placed, against about 97,000 planned | r31 |
| Partition utilization at the floorplan | 62% | 62.0%; 67.9% routed | r31 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | r31, check-channels |
| Outline | 6,860 um2 partition, 51,240 um2 top (frozen) | 73.008 x 93.960 um (6,859.8 um2); 320.544 x 159.840 um (51,235.8 um2) | r31, sign-off goals |
| Top routing | no violations | 0 at the end of detailed routing; global route overflow 0 | r31 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top, 4 in the partition | r31, scan-shift-sim |
| Control outputs known after reset, final netlists | no X | both levels | r31, reset-sim |
| Coverage | 90% of lines and branches | partition 99.1% and 99.2%, top 99.5% and 99.6% | r31, sign-off |

### Closed

- From the review of release 1.0.1: flat timing names the six inputs
  that have no input delay in functional mode (five in shift mode), and
  plan section 7 gives each one's reason; build A's stage sums are
  committed as runs/r31_stage_sums.txt, written by scripts/stage_sums.py,
  and `make compare-builds OTHER=runs/r31_stage_sums.txt` compares a
  rebuild with them; the top's views are written at one thread; the
  integration notes (section 2.4) give the clocks of `scan_en`'s checks
  in each view and the registers behind them; the targets table's row of
  the skew inside each partition gives check-clocks' figures.
- Release 1.1's RTL: the symmetric clamp, the load's beam held in the
  weight store, and the 32-entry FIFO whose runs each carry one period
  (design review C17 to C19). The tests `ramp+loadload`,
  `restart+twostops` and `saturation+shortidle` fail on the RTL before
  the mends and pass after them, and all 12 bench runs pass (run r33).
  The partition's coverage and mutants pass (29 of 30, 18 of 20
  control). The top's mutants pass at 26 of 30 (18 of 20 control) with
  the `chainstops` test, which catches the period flag dropped six
  entries behind the head (25 of 30 before it, run r33). The landing
  checks of commit d6ddf2c passed on a clean clone with an empty HOME
  (ci: 5 passed, 0 failed, 22 min).
- The specification gives rule 5 of section 3.3, section 8.4 with the
  mended read side and its margins derived again, and the corrected
  statements of rule 2, sections 4.6, 5.5, 6.3 and 11 and the
  integration notes, section 6. The README's two clock rows resting on
  the SRAM's typical model are marked as estimates.
- Repeatable builds: two clean builds of 3a3af55 gave equal databases at
  every stage of both levels, and equal netlists, SPEF, GDS and
  partition views (r31); the top's Liberty views are listed under Open. Run r30 found the one stage that did
  not repeat, the partition's floorplan, whose fence order followed
  handle addresses; the floorplan, the top's reset repair and the ECO now
  sort by name, and `make stage-sums` and `make compare-builds` check a
  build against another (design review C13). The layout's thread count
  is fixed in the Makefile.
- Flat timing in functional mode no longer lists the 416 front-end
  registers as clocked twice: the four gates on the partitions'
  `scan_clk` pins, which `scan_mode` holds low, are disabled in that
  mode (design review C14, plan section 7). Run again in functional mode
  on r29's and r31's layouts, it gave their slacks unchanged; r31's `make
  signoff` itself ran the script before this change.
- The specification (doc/interface.rst) gives every port and register of
  both levels in tables, and the outcome wherever two requests meet on one
  address or resource, a reset in the middle of each included. A second
  reading, made without the first writer's notes, listed 31 items that
  could not be checked from it, and each was settled from the RTL, many
  with a directed simulation.
- The design plan derives the domain's skew budget (section 5.3), the
  window between each partition's two scan clock pins (section 5.2) and
  what `core_rst_n` must meet in shift mode (section 6).
- The flow of both levels from RTL to GDS, with a database per stage. Each
  stage depends on a checksum stamp of its committed inputs, so that a
  kept build resumes from the stage whose inputs changed, and synthesis
  keeps a netlist that came out the same. Both outlines are fixed at their
  frozen sizes.
- core_clk: the tree step stops each lifted gate at the top's root buffer,
  chooses each partition's scan_clk gate net with the core_clk pins'
  spread counted, trims the top's leaves again after the last
  legalization, and reports each term of the skew budget (FLW-0068). The
  top's ECO trims, on the extracted design, each regional gate of the SRAM
  pairs or configuration whose registers are early (FLW-0072) and each
  partition scan_clk pin that leads its core_clk pin (FLW-0071).
  check-clocks passes at SS, FF and TT, the domain at 73.8 ps (r25),
  85.0 ps (r29) and 84.8 ps (r31).
- Shift mode: `core_rst_n` is timed as a tester input on `scan_clk` at
  both levels, with the one-period bound kept in functional mode, and the
  partition gives paths between its core and front-end sides a 25 ps hold
  window. Flat timing passes in both modes at every corner (r19, r21,
  r25, r28, r29, r31).
- The shared logic fence takes every gate fed only from it; the top's
  global route has no overflow (r19, r22, r25, r28, r29, r31).
- The port buffer stage gives the port's name to the new net where the old
  driver's net bore it (r22), puts a buffer beside every output whose
  driver stands more than 20 um from it (r27, r28, r29), and an ECO route that
  stops on a pin without an access point (DRT-1231) routes that pin's net
  again (r25).
- The ECO gives hold cells to every endpoint within its margin, and a
  second ECO round extracts the routed result of the first and repairs
  again, since routing the first round's clock trims moved other branches
  (probe r26). The top's hold at FF is +4.3 ps at sign-off in r29 and
  +1.5 ps in r31, against +0.05 ps in r25.
- The scan restitch after the clock tree moves the port itself where a
  scan_out port's net carries logic of its own; r27's top had lost that
  logic to the new chain end (design review C12). The top's final netlist
  passes equivalence and every gate simulation in r28, r29 and r31.
- Mutants: partition 23 is caught by the overflow run, and partition 7
  and 99 by the partition's own bench (tb/bf_partition_tb.sv), an extra
  bench of its sign-off: 29 of 30 caught (19 of 20 control) in r21's,
  r25's, r27's, r29's and r31's sign-off, against 27 of 30 in r14.
- `make lint`: no Verilator warnings; the RTL changes for it leave both
  levels' synthesized netlists byte for byte as they were.
- Hand-off: `make views` writes GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and SDC of each mode for both levels, and
  `make clock-tree-report` the latency at every regional gate and
  partition pin in both modes at three corners; both ran in the release's
  `make signoff` (r31), and the integration notes give the SoC
  team the views' use, the clock latencies, port budgets, supply, IR drop, resets
  and scan setup.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift through
  every chain, a four-state reset simulation, clock insertion, skew and
  pin arrivals, flat timing with the regional gates' enable paths, and
  the clock tree report. The views' own check passed on r29's views, every
  Liberty arc within 2.4 ps of flat timing, and its fault target failed
  on each damaged view, as it must. On r31's views it passed again, every arc within 4.4 ps, and its fault
  target failed on each damaged view.

### Open

- The layout of release 1.1 is not closed, so neither level has GDS,
  views or a sign-off verdict, and release 1.1 is not cut (run r33).
  The partition's detailed route did not converge in 30 iterations
  (604 violations, twice rising to thousands again) and was stopped; it
  had global-routed without overflow at 36.6% use (M2 48.6%, M3 50.2%).
  The 32-entry FIFO's storage and read multiplexer sit in the front-end
  band at the south edge (flow/floorplan_partition.tcl), which is the
  likely hot spot; the congestion map and the violations' places have not
  been read yet. The own checks, the views and the clock tree report of
  the new layout have not run.
- The outline goals of the locked limits are those of the 16-entry
  design; signoff/pending lists them with the new outlines (partition
  81.648 x 104.760 um, top 355.104 x 170.640 um) until they are renewed.
- The top's mutant 28 takes the period flags out of the read side's
  closing test, where the stop mark closes every such period first; no
  input at the ports was found that tells it apart (run r33).
- A stop of the draining read side's state machine after each discarded
  entry (mutant 102 of the partition, `next_starts` stuck at 1 in the
  Draining state's exit) survives: it changes only the length of the low
  gap between two runs when a short period is discarded between them,
  which section 8.4 gives (n + 2 cycles) and no test measures yet.
- ECO 1's routing on release 1.0.1's layout was never closed (run r32,
  design review C16); the new layout replaces it, and its scripts stay
  in eco/ at commit 3da92c4.
- The top's Liberty views are now written at one thread (design review
  C15). r31's two builds wrote TT and FF views that differ as text but
  hold the same timing groups with the same values: the 8-thread
  session listed `scan_en`'s groups (and at TT those of `dfe_rst_n0` to
  `dfe_rst_n3`) in another order. Three one-thread sessions of each
  corner on r31's build gave equal files, in 185 to 246 s a session
  against 97 to 132 s at 8 threads, but they differ from r31's own
  views in the same order, at SS too. A rebuild of release 1.0.1
  therefore matches runs/r31_stage_sums.txt except in those six files,
  which `make compare-builds` names as known differences against that
  file only. No second clean build with one-thread views has been made
  yet, and the cause of the order inside the timer was not found.
- Flat timing names the inputs without an input delay (six in functional
  mode, five in shift mode, with their reasons in plan section 7), but
  does not fail when another port joins them: a port that lost its input
  delay would be listed and not fail the check.
- Builds were compared on this machine only. The flow fixes the thread
  count and the C library's maths path, the two inputs found that can
  follow the machine, but no build was made on another machine here.
- The top's margins are thin in r31: setup +1.4 ps at SS on the enable of
  a synthesized clock gate that the tree step lifted up the trunk (plan
  section 10.1), and hold +1.5 ps at FF between an early and a late leaf
  of the top (record runs/r31_release.rst). The second ECO round left
  hold cells for a 6 ps margin, and routing them took part of it.
- The top's own registers spread over 84.2 ps at SS against a budget of
  25 ps (plan section 5.3). The last trim delays only leaves that drive
  registers alone, and most early leaves also drive a dummy load of the
  tree builder, so they stay early. The domain still meets 100 ps.
- The FIFO storage paths carry hold cells that no check needs on the final
  layout: five `BUFx2` on the worst of them, which keeps 31.8 ps of its
  one-period bound at SS, and +275 ps of hold in the flow's constraints
  (plan section 7).
- Partition 0's `scan_clk` pin trails its `core_clk` pin by 19.4 ps at
  SS in r31 (23.1 ps in r29), inside the partition's 25 ps shift window.
  The ECO trims only a leading pin, so a trailing one has no repair.
- Seven mutants survive. Top 4, 12 and 21 keep a partition's gate open in
  idle symbols, which costs power only, and sit inside `bf_top`, which no
  bench may read. Partition 1 needs a front-end reset shorter than one
  `dfe_clk` cycle. Top 97 shows only after resets shorter than their
  minimum. Partition 107 releases the partition's reset before any input
  can reach it. Top 106 leaves an unreset copy of `ctl_active` that feeds
  only logic held in reset. The partition's own bench does not count at a
  release, where the partition stands at 28 of 30 (18 of 20 control).
- The gate-enable target (one cycle from the symbol timer's register) has
  no RTL assertion. It rests on the RTL's port connections from
  `en_part_q`, `en_sram_q` and `en_cfg_q` to the gates' `enable` inputs,
  on flat timing, which names each gate's enable register as the
  startpoint of its ENA path, and on those paths' slack (+316.9 ps at SS
  in r31).
- Flat timing in shift mode still lists the 416 front-end registers as
  clocked by more than one clock (r31). That mode's second clock was not
  traced. The top's shift constraints put `scan_clk_fe<g>` on each
  `dfe_clk<g>` port, whose path `scan_mode` deselects at the front-end
  mux, as the gates above are held in functional mode.
- In shift mode OpenSTA passes no rising edge through a clock gate whose
  SE is held high, so the top's shift constraints set no rising-edge
  latency on `scan_clk_fe0` to `scan_clk_fe3`. Flat timing holds SE at 0
  there and times those registers with the real clock; it drops the
  gates' enable checks, which leaves 12 endpoints that it counts apart.

## Tools

The project needs the installed tools below, used where they lie.

| Tool | Use |
| --- | --- |
| `signoff` | The project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with read_slang | Synthesis |
| OpenROAD | Floorplan, placement, clock trees, routing, extraction, abstracts, checks |
| OpenSTA (`sta`) | Flat timing and the top's clock check |
| KLayout | GDS from the routed DEF |
| Icarus Verilog | Four-state reset simulation and scan shift simulation |
| Verilator | Lint and the testbench |
| OpenROAD-flow-scripts' ASAP7 platform | Liberty, LEF and tracks, read in place through `FLOW_HOME` |

## Use

| Command | Result |
| --- | --- |
| `make ci` | The landing checks: sign-off lock, design, bench, coverage and mutants at both levels side by side, the partition through global placement with its failure checks, early sign-off at both levels from the placed partition's views, and the floorplan and scan check with its fault case |
| `make place-partition`, `make place-top` | Both levels through detailed placement |
| `make route-partition`, `make route-top` | Both levels through the final stage, with extraction |
| `make gds-partition`, `make gds-top`, `make abstract-partition` | GDS of each level, and the partition's LEF and one Liberty view per corner from its routed database |
| `make signoff` | Both levels to GDS, the sign-off run of each, the hand-off views and their check, every own check with its fault target, the clock tree report and the stage sums; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv from the run |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (a setup and a hold view of each at the top), netlist, SPEF and SDC of both levels, in `build/LEVEL/views/` |
| `make views-check`, `make views-check-fault` | Each view read back (GDS in KLayout, LEF against the database, SDC onto netlist and SPEF, the arcs of both Liberty views of two placed tops against flat timing), and the same on four damaged views |
| `make clock-tree-report` | Latency at every regional gate and partition pin, and each domain's insertion and skew, in both modes at SS, TT and FF |
| `make check-cells`, `check-channels`, `check-clocks`, `flat-timing`, `scan-shift-sim`, `reset-sim` | One own check each; every one has a `-fault` twin |
| `make check-floorplan` | The floorplan and scan rules on the placed databases |
| `make lint` | Verilator lint of the RTL |
| `make stage-sums` | Each stage's database written as DEF and summed, with the netlists, SPEF, GDS (without its time stamps) and views, into `build/stage_sums.txt`; `make signoff` ends with it |
| `make compare-builds OTHER=DIR`, `make compare-builds-fault` | This build's sums against those of another build folder, or against a release's committed sums (`OTHER=runs/r31_stage_sums.txt`, release 1.0.1's, at its two levels), naming the first stage that differs at each level; and the same against a copy with one placement changed, which must fail |

The test command is `make ci`. Build results go to `build/`. Each stage
reruns only when the content of its committed inputs changes, so a build
folder kept from an earlier checkout resumes from the stage that changed,
and an empty one rebuilds every stage.
