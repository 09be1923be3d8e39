# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of releases 1.1 and 1.2, 355.104 x 170.640 um (run r34,
layout of commit 1cfc604). The routed partition is in runs/bf_partition_route.png.

## Release and status

Release 1.2 is commit 5c49e81. It adds to release 1.1 the benches at
`N_MAC` 4 (`make bench-nmac4` and its fault case, see Closed); its RTL,
constraints, flow scripts and sign-off configurations are release
1.1's, so its layout is too. In run r36 a clean build of commit 10ead19,
whose flow inputs are release 1.2's, on an empty build folder with an
empty HOME passed every step of `make signoff SIGNOFF_FLAGS=--release`
in 2 h 30 min, and its databases at every stage, netlists, SPEF, GDS and
partition views are equal to r34's and r35's (runs/r36_stage_sums.txt);
the top's six Liberty views again differ in their text (see Open),
which was not compared line by line this time. On that build
`make signoff SIGNOFF_FLAGS=--release` of commit 5c49e81 passed every
step, the two new ones included, with SIGNOFF PASS at both levels (28
checks passing at the partition, 30 at the top, the lock compared) and
every figure of the targets table as in run r35.

Release 1.1 is commit 7b3dc89. Both levels give SIGNOFF PASS with
`signoff run --release` under the locked limits: the partition with 28
checks passing and the top with 30 (run r35). Its layout is that of run
r34, built from commit 1cfc604; the commits after it change documents
and the sign-off limits only. A clean `make signoff
SIGNOFF_FLAGS=--release` of commit 7b3dc89 on an empty build folder
passed every step in 2 h 36 min (run r35). Its databases at every stage,
netlists, SPEF, GDS and partition views are equal to r34's
(runs/r34_stage_sums.txt, runs/r35_stage_sums.txt); the top's six
Liberty views hold the same timing groups with the same values in
another order (see Open).

Release 1.1 adds to release 1.0.1 the symmetric output clamp (interface
specification, section 8.1), a load that keeps its beam when the next
load is requested before it ends (section 5.4), and a 32-entry output
FIFO in which each run carries one active period (section 8.4), with
rules 4 and 5 of section 3.3 bounding how far the source may run ahead
of its timeline. The outline is 81.648 x 104.760 um for the partition
and 355.104 x 170.640 um for the top, at the requirements' 62%
utilization.

Release 1.0.1 is commit 3a3af55 (run r31). ECO 1 on its layout (run r32)
is superseded by release 1.1, whose RTL and testbench hold its change.
Its patch and scripts stay in eco/, with the sign-off configurations
signoff/bf_*_eco1.toml and designs/bf_*_eco1.json; make and CI do not
run them, and they run at commit 3da92c4 (`make eco1` on a kept build of
release 1.0.1).

Every layout stage and timing view runs at 8 threads (`LAYOUT_THREADS`
in flow/flow.mk, which the command line cannot change), with
`OMP_NUM_THREADS` at 8 and the C library's maths on its generic path
(`GLIBC_TUNABLES`), whatever the machine. `THREADS` and
`SIGNOFF_PART_THREADS` set only how many check and sign-off jobs run
side by side. The one make variable that changes the layout is
`PART_VIEW_DB`: the landing checks set it to `3_place`, which builds the
top on the placed partition's views. `FLOW_HOME` names the ASAP7
platform that every stage reads.

The targets table gives run r35's figures, from the sign-off of both
levels with `--release` on release 1.1's layout and from the own checks
of its clean rebuild; run r36's sign-off and own checks on release 1.2
printed the same figures, and its row gives the benches at `N_MAC` 4.
Timing is at SS (0.63 V, 100 C) with 5% OCV and
the specified uncertainty, hold at FF and SS. Clock figures are nominal,
from check-clocks on the final netlists and SPEF of both levels timed
flat. Each SRAM clock pin has a buffer of its own and no SRAM pin is the
earliest or latest sink of a domain, so only the rows of the SRAM pins
themselves in the integration notes (section 3.2) rest on the SRAM's
typical model. Release 1.0.1's figures are in runs/r31_release.rst.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks pass | r35 |
| Partition setup (SS), hold (FF and SS), both modes | 0 ps | setup +17.0 ps (func), +504.3 ps (shift); hold +1.8 ps FF, +12.2 ps SS (both modes) | r35, sign-off |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks pass, the levels check on the partition's PASS | r35 |
| Top setup (SS), hold (FF and SS), both modes | 0 ps | setup +9.0 ps (func), +756.1 ps (shift); hold +4.1 ps FF, +5.1 ps SS (both modes) | r35, sign-off |
| Flat timing of both levels, both modes, SS, FF, TT | 0 ps | func: setup +9.1 ps, hold +1.8 ps (FF), +5.1 ps (SS), +5.7 ps (TT); shift: setup +415.2 ps, hold +1.8 ps (FF), +5.1 ps (SS), +5.7 ps (TT) | r35, flat-timing |
| core_clk insertion | at most 600 ps | 541.5 ps SS, 316.4 ps FF, 395.3 ps TT | r35, check-clocks |
| core_clk skew over the domain | at most 100 ps | 96.6 ps SS, 63.2 ps FF, 69.7 ps TT | r35, check-clocks |
| core_clk skew inside each partition | at most 80 ps | 50.9 ps SS, 34.1 ps FF, 39.8 ps TT in each | r35, check-clocks |
| Partition core_clk pins | within 25 ps | 6.1 ps SS, 13.7 ps FF, 10.2 ps TT | r35, check-clocks |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 311.5 ps, 3.2 ps (SS) | r35, check-clocks |
| Gate enables | one cycle from the symbol timer's register | each regional gate's ENA driven straight from its enable register, which flat timing names as the startpoint at ENA; worst enable path +303.2 ps at SS; no RTL assertion states it (see Open) | r35, flat-timing |
| Regional gates | nine (four partitions, four SRAM pairs, configuration) | nine | r35, check-clocks |
| Layer input to FIFO write | at most 20 core cycles | 18 cycles, asserted on every sample | bench, RTL assertion |
| Flops behind clock gates | at least 85% | partition 99.4%, top 89.4%, whole block 98.7% | r35, check-cells |
| SLVT share of cells | at most 35% | partition 4.2%, top 2.5%, whole block 4.0% | r35, check-cells |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.28%, top 1.64% (with the partitions' power) | r35, sign-off |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | r35, sign-off bench |
| Partition cells | planned 22,000 | 29,509 synthesized, 32,997 in the routed layout (taps, fill and decap apart) | r35 |
| Top cells | planned 9,000 | 6,386 synthesized, 9,283 routed; over both levels (four partitions and the top) 141,271 routed, against about 97,000 planned | r35 |
| Partition utilization at the floorplan | 62% | 62.05%; 68.0% routed | r35 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | r35, check-channels |
| Outline | at most 8,554 um2 partition, 60,595 um2 top | 81.648 x 104.760 um (8,553.4 um2); 355.104 x 170.640 um (60,595.0 um2) | r35, sign-off goals |
| Routing | no violations | 0 at both levels; global route overflow 0 | r35 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top (its own 2 and 4 in each partition), 4 in the partition, every bit out as shifted in | r35, scan-shift-sim |
| Control outputs known after reset, final netlists | no X | both levels | r35, reset-sim |
| Coverage | 90% of lines and branches | partition 99.2% and 99.2%, top 99.5% and 99.6% | r35, sign-off |
| Benches at `N_MAC` 4 | every run passes | 13 of 13 (12 of the block's bench, 1 of the partition's); with the operand index damaged, 12 of 13 fail | r36, bench-nmac4 and its fault case |
| Mutants caught | 85% (70% control) | at the release bars, which leave out the partition's own bench: partition 29 of 30 (19 of 20), top 26 of 30 (18 of 20); with that bench, partition 30 of 30 (20 of 20) | r35, sign-off; r34 with the bench |

### Closed

- Release 1.2 (run r36): `make signoff SIGNOFF_FLAGS=--release` of
  commit 5c49e81 passed every step, with SIGNOFF PASS at both levels,
  on a clean build of the same flow inputs. The landing checks of
  commit 5c49e81 passed on a clean clone with an empty HOME (ci: 7
  passed, 0 failed, 23 min).
- Release 1.1 (run r35): both levels give SIGNOFF PASS with `signoff run
  --release` on r34's layout, under the locked limits with the outline
  goals of the 32-entry FIFO design. A clean `make signoff` of the
  release commit with `--release` passed every step, the views, own
  checks with their fault targets and clock tree report included. The
  landing checks of commit 43c606c passed on a clean clone with an empty
  HOME (ci: 5 passed, 0 failed, 21 min).
- Release 1.1's RTL: the symmetric clamp, the load's beam held in the
  weight store, and the 32-entry FIFO whose runs each carry one period
  (design review C17 to C19). The tests `ramp+loadload`,
  `restart+twostops` and `saturation+shortidle` fail on the RTL before
  the mends and pass after them (run r33). Each front-end checker
  measures `fe<g>_valid` low between the runs of two periods against
  section 8.4 (1 cycle, or n + 2 with a closed period of n entries
  drained), and `chainstops` checks both of its gaps.
- The interface specification, section 3.3, bounds the source's
  timeline: rule 4 covers the symbol-start sample that ends an active
  period as well as the period's samples, rule 5 bounds the lead over
  the timeline, and the origin set after a pause is never earlier than
  the first sample's nominal time on the timeline before it. Section 8.4
  derives the FIFO's margins from these rules, and the integration
  notes, section 6, state them for the IFFT.
- Release 1.1's layout: the partition places the FIFO without a region
  and its global route keeps 45% of M2 and 35% of M3 (design review
  C20), and a slew split buffer of the ECO goes halfway between its
  driver and its loads. Both levels route with no violations.
- Repeatable builds: every layout stage runs at a fixed thread count on
  the C library's generic maths path, and the floorplan, the top's reset
  repair and the ECO order their work by name (design review C13).
  `make stage-sums` and `make compare-builds` compare a build with
  another. Two clean builds of release 1.0.1 (run r31), and r34's build
  and a clean build of release 1.1 (run r35), were equal at every stage
  of both levels, in both netlists, the SPEF, the GDS and the partition's
  views.
- Flat timing in functional mode does not list the front-end registers
  as clocked twice: the four gates on the partitions' `scan_clk` pins,
  which `scan_mode` holds low, are disabled in that mode (design review
  C14, plan section 7).
- The interface specification gives every port and register of both
  levels in tables, and the outcome wherever two requests meet on one
  address or resource, a reset in the middle of each included.
- The design plan derives the domain's skew budget (section 5.3), the
  window between each partition's two scan clock pins (section 5.2) and
  what `core_rst_n` must meet in shift mode (section 6).
- The flow of both levels from RTL to GDS keeps a database per stage.
  Each stage depends on a checksum stamp of its committed inputs, so a
  kept build resumes from the stage whose inputs changed.
- core_clk: the tree step stops each lifted gate at the top's root
  buffer, chooses each partition's `scan_clk` gate net with the
  `core_clk` pins' spread counted, trims the top's leaves after the last
  legalization and reports each term of the skew budget (FLW-0068). The
  top's ECO trims, on the extracted design, each regional gate of the
  SRAM pairs or configuration whose registers are early (FLW-0072) and
  each partition `scan_clk` pin that leads its `core_clk` pin
  (FLW-0071).
- Shift mode: `core_rst_n` is timed as a tester input on `scan_clk` at
  both levels, with the one-period bound kept in functional mode, and
  the partition gives paths between its core and front-end sides a 25 ps
  hold window.
- The shared logic fence takes every gate fed only from it, and the
  top's global route has no overflow.
- The port buffer stage names the new net after the port where the old
  driver's net bore its name, puts a buffer beside every output whose
  driver stands more than 20 um from it, and routes again the net of a
  pin that an ECO route finds without an access point (DRT-1231).
- The ECO gives hold cells to every endpoint within its margin, and a
  second ECO round extracts the routed result of the first and repairs
  again.
- The scan restitch after the clock tree moves the port itself where a
  `scan_out` port's net carries logic of its own (design review C12).
- `N_MAC` 4: the interface specification (section 11) says that
  `N_MAC` changes no port behaviour, and `make bench-nmac4` runs all 12
  runs of the block's bench and the partition's own bench with each
  `bf_partition` instance at 4, on copies of rtl/bf_top.sv and
  tb/bf_partition_tb.sv; the sign-off elaborates 2 only, since its bench
  may not override a parameter. All 13 runs pass, and with the product
  sequencer's operand index ANDed with the layer instead of ORed (line
  121), which no sign-off run can show at 2, 12 of them fail on the
  front-end data (`make bench-nmac4-fault`, run r36).
- `make lint`: no Verilator warnings.
- Hand-off: `make views` writes GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and SDC of each mode for both levels, and
  `make clock-tree-report` the latency at every regional gate and
  partition pin in both modes at three corners. The integration notes
  give the SoC team the views' use, clock latencies, port budgets,
  supply, IR drop, resets and scan setup, with release 1.1's figures.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift through
  every chain, a four-state reset simulation, clock insertion, skew and
  pin arrivals, flat timing with the regional gates' enable paths, the
  views' read-back with every compared Liberty arc within 2.5 ps of flat
  timing (run r34), and the clock tree report.

### Open

- The margins are thin: the top's setup +9.0 ps at SS
  (`s_axis_tdata[12]` to `beat_data[12]_reg`), the partition's hold
  +1.8 ps at FF (a scan path between two FIFO entries), which flat
  timing reads the same, and the domain's `core_clk` skew 96.6 ps at SS
  against 100 ps.
- At the release bars, which leave out the partition's own bench
  (tb/bf_partition_tb.sv), the partition's mutants 7 (the read-idle
  synchronizer's second stage stuck at 0) and 101 (control, `ramp_busy`
  inverted in the logic of `st_idle`) survive the block's bench; the
  partition's bench catches both. The top's mutants 13, 22, 23, 28, 97
  and 106 survive. Top 28 takes the period flags out of the read side's
  closing test, where the stop mark closes every such period first, and
  no input at the ports was found that tells it apart (run r33). Top 13
  inverts partition 0's `st_ramp_cut` in the status event, 22 and 23
  the underflow terms of the FIFO's `quiet` flag, 97 (control) holds
  `write_clear` at 0 for `write_room`, and 106 (control) holds partition
  1's `core_reset_n` at 1 for `in_active`; these five and the
  partition's two have not been analysed, and no test was added for
  them.
- At `N_MAC` 4 no coverage was measured and no mutants were drawn: the
  sign-off's coverage and mutants elaborate the built value, 2, and the
  code that 4 switches on (the lane order, operand valid, first, layer
  and index, and the capture of the product sequencer, and the output
  entry of the partition) was mutated only at the one fault of
  `make bench-nmac4-fault`.
- ECO 1's routing on release 1.0.1's layout was never closed (run r32,
  design review C16). Release 1.1 replaces it.
- The top's six Liberty views do not repeat as text between builds. In
  run r35 a clean build of release 1.1 wrote them with the same timing
  groups and the same values as r34's build, but in another order,
  although both wrote them at one thread (design review C15); run r36's
  clean build did the same, and run r31 saw it at 8 threads. The cause inside the timer was not found.
  `make compare-builds` names these six files as known differences only
  against release 1.0.1's sums, so a comparison of release 1.1's builds
  was run with `scripts/stage_sums.py --compare --known` (run r35).
- Flat timing names the inputs without an input delay (six in functional
  mode, five in shift mode, with their reasons in plan section 7), but
  does not fail when another port joins them: a port that lost its input
  delay would be listed and not fail the check.
- Builds were compared on this machine only. The flow fixes the thread
  count and the C library's maths path, the two inputs found that can
  follow the machine, but no build was made on another machine.
- The top's own registers spread over 95.9 ps at the tree step of r34
  (FLW-0068) against a budget of 25 ps (plan section 5.3). The last trim
  delays only leaves that drive registers alone, and most early leaves
  also drive a dummy load of the tree builder, so they stay early. The
  domain still meets 100 ps.
- In r31 the FIFO storage paths carried hold cells that no check needed
  on the final layout (five `BUFx2` on the worst of them, plan section
  7). Release 1.1's storage paths were not read for this.
- The ECO trims only a partition `scan_clk` pin that leads its
  `core_clk` pin, so a trailing pin has no repair. In release 1.1 each
  `scan_clk` pin lies between 4.0 ps before and 2.5 ps after its
  `core_clk` pin (integration notes, section 3.2), inside the 25 ps
  window.
- That `core_clk` captures no path from `scan_en` to the front-end
  flops in the view session was probed on release 1.0.1's layout (run
  r31) only (integration notes, section 2.4).
- The gate-enable target (one cycle from the symbol timer's register) has
  no RTL assertion. It rests on the RTL's port connections from
  `en_part_q`, `en_sram_q` and `en_cfg_q` to the gates' `enable` inputs,
  on flat timing, which names each gate's enable register as the
  startpoint of its ENA path, and on those paths' slack (+303.2 ps at SS).
- Flat timing in shift mode still lists the front-end registers as
  clocked by more than one clock (436 register pins). That mode's second
  clock was not traced. The top's shift constraints put `scan_clk_fe<g>`
  on each `dfe_clk<g>` port, whose path `scan_mode` deselects at the
  front-end mux, as the gates above are held in functional mode.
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
| `make ci` | The landing checks: sign-off lock, design, bench, coverage and mutants at both levels side by side, the partition through global placement with its failure checks, early sign-off at both levels from the placed partition's views, the floorplan and scan check with its fault case, and the partition's benches at `N_MAC` 4 with their fault case |
| `make place-partition`, `make place-top` | Both levels through detailed placement |
| `make route-partition`, `make route-top` | Both levels through the final stage, with extraction |
| `make gds-partition`, `make gds-top`, `make abstract-partition` | GDS of each level, and the partition's LEF and one Liberty view per corner from its routed database |
| `make signoff` | Both levels to GDS, the sign-off run of each, the hand-off views and their check, every own check with its fault target, the clock tree report and the stage sums; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv from the run |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (a setup and a hold view of each at the top), netlist, SPEF and SDC of both levels, in `build/LEVEL/views/` |
| `make views-check`, `make views-check-fault` | Each view read back (GDS in KLayout, LEF against the database, SDC onto netlist and SPEF, the arcs of both Liberty views of two placed tops against flat timing), and the same on four damaged views |
| `make clock-tree-report` | Latency at every regional gate and partition pin, and each domain's insertion and skew, in both modes at SS, TT and FF |
| `make check-cells`, `check-channels`, `check-clocks`, `flat-timing`, `scan-shift-sim`, `reset-sim` | One own check each; every one has a `-fault` twin |
| `make check-floorplan` | The floorplan and scan rules on the placed databases |
| `make bench-nmac4`, `make bench-nmac4-fault` | Every run of the block's bench and of the partition's own bench with each `bf_partition` instance at `N_MAC` 4 (scripts/bench_nmac.py), and the same with the product sequencer's operand index damaged, where some run must fail |
| `make lint` | Verilator lint of the RTL |
| `make layout-image` | Pictures of both routed levels, runs/bf_partition_route.png and runs/bf_top_route.png |
| `make stage-sums` | Each stage's database written as DEF and summed, with the netlists, SPEF, GDS (without its time stamps) and views, into `build/stage_sums.txt`; `make signoff` ends with it |
| `make compare-builds OTHER=DIR`, `make compare-builds-fault` | This build's sums against those of another build folder, or against a release's committed sums (`OTHER=runs/r31_stage_sums.txt`, release 1.0.1's, at its two levels), naming the first stage that differs at each level; and the same against a copy with one placement changed, which must fail |

The test command is `make ci`. Build results go to `build/`. Each stage
reruns only when the content of its committed inputs changes, so a build
folder kept from an earlier checkout resumes from the stage that changed,
and an empty one rebuilds every stage.
