# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of release 1.1's layout (run r34, built from commit
1cfc604), 355.104 x 170.640 um. The routed partition is in
runs/bf_partition_route.png.

## Release and status

Release 1.0.1 is commit 3a3af55, signed off at both levels with every
clock target met, from builds that repeat stage by stage (run r31).

Release 1.1 is laid out and signed off at both levels except for one
goal at each level, and is not cut. Its RTL adds the symmetric output
clamp (interface specification, section 8.1), a load that keeps its beam
when the next load is requested before it ends (section 5.4), and a
32-entry output FIFO in which each run carries one active period
(section 8.4), with rule 5 of section 3.3 bounding how far ahead of its
timeline the source may run. The testbench has a directed test of each
of the three faults that these mends close (design review C17 to C19),
and each fails on the RTL before its mend (run r33).

Run r34 built both levels to GDS from commit 1cfc604 and ran the sign-off
of each, the hand-off views and their check, every own check with its
fault target and the clock tree report. Every check passes at both
levels except the outline goal (`die_area_um2`) and, at the top, the
levels check, which is open while the partition's verdict is, so the
verdict of each level is SIGNOFF OPEN. The deeper FIFO takes the partition from 25,583
to 29,509 synthesized cells, and the 62% rule of the requirements sets
the outlines at 81.648 x 104.760 um (8,553.4 um2) and 355.104 x
170.640 um (60,595.0 um2), against the locked goals of 6,860 and 51,240
um2 that were set for the 16-entry design. signoff/pending lists both
goals for renewal. Release 1.1 can be cut with `signoff run --release`
once they are renewed, since that run allows nothing open.

r33's partition had not routed: its front-end band, sized for the FIFO,
left the rest of the core at 71% before repair, and its detailed route
did not converge. The partition now places the FIFO without a region and
global routing keeps more of M2 and M3, and its detailed route reaches 0
violations in five iterations (design review C20, run r34).

ECO 1 on release 1.0.1's layout (run r32) is superseded by this layout:
its patch is now part of rtl/ and tb/, and make and CI no longer include
its stages. eco/ keeps its patch and scripts, and
signoff/bf_*_eco1.toml and designs/bf_*_eco1.json its sign-off
configurations; they run at commit 3da92c4 (`make eco1` on a kept build
of release 1.0.1), where its routing of the partition was not closed.

Run r31 built release 1.0.1 twice from clean clones on empty build
folders, side by side, and found every stage's database, both netlists,
the SPEF, the GDS and every partition view equal between the builds,
with four of the top's Liberty views differing as text only (design
review C15). Release 1.0 (commit d931a6c, run r29) did not repeat (design
review C13). Run r34 is one build: no second clean build of release
1.1's layout has been compared with it.

Every layout stage and timing view runs at 8 threads (`LAYOUT_THREADS`
in flow/flow.mk, which the command line cannot change), with
`OMP_NUM_THREADS` at 8 and the C library's maths on its generic path
(`GLIBC_TUNABLES`), whatever the machine. `THREADS` and
`SIGNOFF_PART_THREADS` set only how many check and sign-off jobs run
side by side. The one make variable that changes the layout is
`PART_VIEW_DB`: the landing checks set it to `3_place`, which builds the
top on the placed partition's views. `FLOW_HOME` names the ASAP7
platform that every stage reads.

The targets table gives run r34's figures (layout of commit 1cfc604).
Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified
uncertainty, hold at FF and SS. Clock figures are nominal, from
check-clocks on the final netlists and SPEF of both levels timed flat.
Figures marked (e) are estimates, because the load at the SRAMs' clock pins
comes from the SRAM's typical model at every corner, and an SRAM clock pin
is the earliest sink of `core_clk` (integration notes, section 3.2).
Release 1.0.1's figures are in runs/r31_release.rst.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass; the outline goal is open (pending) | r34 |
| Partition setup (SS), hold (FF and SS), both modes | 0 ps | setup +17.0 ps (func), +504.3 ps (shift); hold +1.8 ps FF, +12.2 ps SS (both modes) | r34, sign-off |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; the outline goal is open (pending), and the levels check is open because the partition's verdict is | r34 |
| Top setup (SS), hold (FF and SS), both modes | 0 ps | setup +9.0 ps (func), +756.1 ps (shift); hold +4.1 ps FF, +5.1 ps SS (both modes) | r34, sign-off |
| Flat timing of both levels, both modes, SS, FF, TT | 0 ps | func: setup +9.1 ps, hold +1.8 ps (FF), +5.1 ps (SS), +5.7 ps (TT); shift: setup +415.2 ps, hold +1.8 ps (FF), +5.1 ps (SS), +5.7 ps (TT) | r34, flat-timing |
| core_clk insertion (e) | at most 600 ps | 541.5 ps SS, 316.4 ps FF, 395.3 ps TT | r34, check-clocks |
| core_clk skew over the domain (e) | at most 100 ps | 96.6 ps SS, 63.2 ps FF, 69.7 ps TT | r34, check-clocks |
| core_clk skew inside each partition | at most 80 ps | 50.9 ps SS, 34.1 ps FF, 39.8 ps TT in each | r34, check-clocks |
| Partition core_clk pins | within 25 ps | 6.1 ps SS, 13.7 ps FF, 10.2 ps TT | r34, check-clocks |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 311.5 ps, 3.2 ps (SS) | r34, check-clocks |
| Gate enables | one cycle from the symbol timer's register | each regional gate's ENA driven straight from its enable register, which flat timing names as the startpoint at ENA; worst enable path +303.2 ps at SS; no RTL assertion states it (see Open) | r34, flat-timing |
| Regional gates | nine (four partitions, four SRAM pairs, configuration) | nine | r34, check-clocks |
| Layer input to FIFO write | at most 20 core cycles | 18 cycles, asserted on every sample | bench, RTL assertion |
| Flops behind clock gates | at least 85% | partition 99.4%, top 89.4%, whole block 98.7% | r34, check-cells |
| SLVT share of cells | at most 35% | partition 4.2%, top 2.5%, whole block 4.0% | r34, check-cells |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.28%, top 1.64% (with the partitions' power) | r34, sign-off |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | r34, sign-off bench |
| Partition cells | planned 22,000 | 29,509 synthesized, 32,997 in the routed layout (taps, fill and decap apart) | r34 |
| Top cells | planned 9,000 | 6,386 synthesized, 9,283 routed; over both levels (four partitions and the top) 141,271 routed, against about 97,000 planned | r34 |
| Partition utilization at the floorplan | 62% | 62.05%; 68.0% routed | r34 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | r34, check-channels |
| Outline | 6,860 um2 partition, 51,240 um2 top (goals of the 16-entry design) | 81.648 x 104.760 um (8,553.4 um2); 355.104 x 170.640 um (60,595.0 um2); both open, listed in signoff/pending | r34, sign-off goals |
| Routing | no violations | 0 at both levels; global route overflow 0 | r34 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top (its own 2 and 4 in each partition), 4 in the partition, every bit out as shifted in | r34, scan-shift-sim |
| Control outputs known after reset, final netlists | no X | both levels | r34, reset-sim |
| Coverage | 90% of lines and branches | partition 99.2% and 99.2%, top 99.5% and 99.6% | r34, sign-off |
| Mutants caught | 85% (70% control) | partition 30 of 30 (20 of 20), top 26 of 30 (18 of 20) | r34, sign-off |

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
  Each front-end checker measures `fe<g>_valid` low between the runs of
  two periods against section 8.4 (1 cycle, or n + 2 with a closed
  period of n entries drained), and `chainstops` checks both of its
  gaps. The partition's mutants pass at 30 of 30 (20 of 20 control) in
  r34's sign-off, the Draining exit's mutant 102 included, and the top's
  at 26 of 30 (18 of 20 control).
- Release 1.1's layout (run r34): the partition places the FIFO without
  a region and global routing keeps 45% of M2 and 35% of M3 (design
  review C20); a slew split buffer of the ECO goes halfway between its
  driver and its loads. Both levels are routed with no violations and
  every sign-off check passes at both except the outline goals, which
  signoff/pending lists. The views, their check, every own check with
  its fault target and the clock tree report pass on this layout. The
  landing checks of commit 1cfc604 passed on a clean clone with an empty
  HOME (ci: 5 passed, 0 failed, 21 min).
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
  on each damaged view, as it must. On r31's views it passed again, every arc within 4.4 ps, and on r34's
  within 2.5 ps, and its fault target failed on each damaged view both times.

### Open

- Release 1.1 is not cut. Both levels' verdicts are SIGNOFF OPEN on the
  outline goals of the locked limits, which are those of the 16-entry
  design; signoff/pending lists them with the new outlines (partition
  81.648 x 104.760 um, top 355.104 x 170.640 um) until they are renewed.
  No second clean build of release 1.1's layout has been made, so its
  repeatability is not shown, and `signoff run --release` has not run.
- The margins are thin in r34: the top's setup +9.0 ps at SS
  (`s_axis_tdata[12]` to `beat_data[12]_reg`), the partition's hold +1.8
  ps at FF (a scan path between two FIFO entries), which flat timing
  reads the same, and the domain's `core_clk` skew 96.6 ps at SS against
  100 ps.
- The top's mutant 28 takes the period flags out of the read side's
  closing test, where the stop mark closes every such period first; no
  input at the ports was found that tells it apart (run r33).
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
- The top's own registers spread over 95.9 ps at the tree step of r34
  (FLW-0068) against a budget of 25 ps (plan section 5.3), 84.2 ps at SS
  in r31. The last trim delays only leaves that drive registers alone,
  and most early leaves also drive a dummy load of the tree builder, so
  they stay early. The domain still meets 100 ps.
- In r31 the FIFO storage paths carried hold cells that no check needed
  on the final layout (five `BUFx2` on the worst of them, plan section
  7). r34's storage paths were not read for this.
- Partition 0's `scan_clk` pin trailed its `core_clk` pin by 19.4 ps at
  SS in r31 (23.1 ps in r29), inside the partition's 25 ps shift window.
  The ECO trims only a leading pin, so a trailing one has no repair.
  r34's figure is in its clock tree report and was not compared.
- Six of the top's mutants survive in r34, all partitions' and the top's
  bench together, and none of the partition's. Top 28 is described
  above. Top 13 inverts partition 0's `st_ramp_cut` in the status event,
  22 and 23 the underflow terms of the FIFO's `quiet` flag, 97 (control)
  holds `write_clear` at 0 for `write_room`, and 106 (control) holds
  partition 1's `core_reset_n` at 1 for `in_active`. Survivors of the same
  kinds in r31 were judged to need resets shorter than their minimum or
  to feed only logic held in reset; r34's six, except 28, have not been
  analysed, and no test was added for them.
- The gate-enable target (one cycle from the symbol timer's register) has
  no RTL assertion. It rests on the RTL's port connections from
  `en_part_q`, `en_sram_q` and `en_cfg_q` to the gates' `enable` inputs,
  on flat timing, which names each gate's enable register as the
  startpoint of its ENA path, and on those paths' slack (+303.2 ps at SS
  in r34).
- Flat timing in shift mode still lists the front-end registers as
  clocked by more than one clock (436 register pins in r34). That mode's second clock was not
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
| ImageMagick (`convert`) | The layout pictures of `make layout-image` |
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
| `make layout-image` | Pictures of both routed levels, runs/bf_partition_route.png and runs/bf_top_route.png |
| `make stage-sums` | Each stage's database written as DEF and summed, with the netlists, SPEF, GDS (without its time stamps) and views, into `build/stage_sums.txt`; `make signoff` ends with it |
| `make compare-builds OTHER=DIR`, `make compare-builds-fault` | This build's sums against those of another build folder, or against a release's committed sums (`OTHER=runs/r31_stage_sums.txt`, release 1.0.1's, at its two levels), naming the first stage that differs at each level; and the same against a copy with one placement changed, which must fail |

The test command is `make ci`. Build results go to `build/`. Each stage
reruns only when the content of its committed inputs changes, so a build
folder kept from an earlier checkout resumes from the stage that changed,
and an empty one rebuilds every stage.
