# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of run r28 (commit 779b16b), 320.544 x 159.840 um.

## Release and status

Release 1.0 is commit 779b16b. Its figures come from run r27 for the
partition and run r28 for the top. Both levels are signed off, with every
clock target met, but not as the single clean build of one commit that
the hand-off asks for:

- r27 was `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
  commit f1b07bc on an empty build folder, at 10 threads. Its partition
  signed off (SIGNOFF PASS, 27 checks; 28 with `signoff run --release`).
  Its top failed equivalence and every gate simulation, because the scan
  restitch after the clock tree carried a slew buffer, and the logic
  behind it, from one register to another with a scan_out port (design
  review C12).
- Commit 779b16b fixes the restitch, which is an input of both levels'
  placement and clock tree stages. r28 kept r27's partition, whose netlist
  the old restitch had not faulted (it passed equivalence and every gate
  simulation in r27); run again with 779b16b's script on r27's inputs,
  those two partition stages gave databases identical to r27's. r28 ran
  the steps of `make signoff` one by one on 779b16b in the same build,
  rebuilding the top from its global placement: SIGNOFF PASS (29 checks), the views, every own check with its
  fault target, and the clock tree report.

runs/signoff.csv holds r27's partition figures and r28's top figures,
each written by its `--record` run on the layout it judged. The release
before this one was commit e16886a (run r25), whose top met hold at FF by
0.05 ps and whose views missed one arc by 12.7 ps; both are mended here
(design review C9 to C11). The landing checks of commit 897819a passed
on a clean clone with an empty HOME (ci: 5 passed, 0 failed, 20 min);
later commits change documents only.

Figures are from the runs named. Timing is at SS (0.63 V, 100 C) with 5%
OCV and the specified uncertainty, hold at FF and SS. Clock figures are
nominal, from check-clocks on the final netlists and SPEF of both levels
timed flat.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with the release bars 28 | r27 |
| Partition setup (SS), hold (FF and SS), both modes | 0 ps | setup +4.5 ps (func), +456.1 ps (shift); hold +3.6 ps FF, +17.1 ps SS | r27, sign-off |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars 30 | r28 |
| Top setup (SS), hold (FF and SS), both modes | 0 ps | setup +6.0 ps (func), +761.5 ps (shift); hold +4.2 ps FF, +4.2 ps SS | r28, sign-off |
| Flat timing of both levels, both modes, SS, FF, TT | 0 ps | func: setup +4.5 ps, hold +3.6 ps (FF), +4.2 ps (SS), +6.7 ps (TT); shift: setup +368.8 ps, hold +3.6 ps (FF), +4.2 ps (SS), +6.7 ps (TT) | r28, flat-timing |
| core_clk insertion | at most 600 ps | 523.1 ps SS, 298.2 ps FF, 373.5 ps TT | r28, check-clocks |
| core_clk skew over the domain | at most 100 ps | 86.9 ps SS, 56.9 ps FF, 61.5 ps TT | r28, check-clocks |
| core_clk skew inside each partition | at most 80 ps | 38.2 ps SS | r28, check-clocks |
| Partition core_clk pins | within 25 ps | 5.5 ps SS, 15.2 ps FF, 11.6 ps TT | r28, check-clocks |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 303.7 ps, 11.0 ps (SS) | r28, check-clocks |
| Gate enables | one cycle from the symbol timer's register | each regional gate's ENA driven straight from its enable register; worst enable path +337.4 ps | r28, flat-timing |
| Regional gates | nine (four partitions, four SRAM pairs, configuration) | nine, each with its SE on scan_en | r28, check-clocks |
| Layer input to FIFO write | at most 20 core cycles | 18 cycles, asserted on every sample | bench, RTL assertion |
| Flops behind clock gates | at least 85% | partition 99.2%, top 89.3%, whole block 98.3% | r28, check-cells |
| SLVT share of cells | at most 35% | partition 4.5%, top 2.0%, whole block 4.4% | r28, check-cells |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.31%, top 0.98% | r27, r28, sign-off |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | r28, sign-off bench |
| Partition cells | planned 22,000 | 25,583 synthesized, 28,534 placed | r27 |
| Top cells | planned 9,000 | 6,333 synthesized, 8,554 placed; 104,797 logic cells over both levels against about 97,000 planned | r27, r28 |
| Partition utilization at the floorplan | 62% | 62.0%; 67.9% routed | r27 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | r28, check-channels |
| Outline | 6,860 um2 partition, 51,240 um2 top (frozen) | 73.008 x 93.960 um (6,859.8 um2); 320.544 x 159.840 um (51,235.8 um2) | r27, r28, sign-off goals |
| Top routing | no violations | 0 at the end of detailed routing; global route overflow 0 | r28 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top, 4 in the partition | r28, scan-shift-sim |
| Control outputs known after reset, final netlists | no X | both levels | r28, reset-sim |
| Coverage | 90% of lines and branches | partition 99.1% and 99.2%, top 99.5% and 99.6% | r27, r28, sign-off |

### Closed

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
  check-clocks passes at SS, FF and TT, the domain at 73.8 ps (r25) and
  86.9 ps (r28).
- Shift mode: `core_rst_n` is timed as a tester input on `scan_clk` at
  both levels, with the one-period bound kept in functional mode, and the
  partition gives paths between its core and front-end sides a 25 ps hold
  window. Flat timing passes in both modes at every corner (r19, r21,
  r25, r28).
- The shared logic fence takes every gate fed only from it; the top's
  global route has no overflow (r19, r22, r25, r28).
- The port buffer stage gives the port's name to the new net where the old
  driver's net bore it (r22), puts a buffer beside every output whose
  driver stands more than 20 um from it (r27, r28), and an ECO route that
  stops on a pin without an access point (DRT-1231) routes that pin's net
  again (r25).
- The ECO gives hold cells to every endpoint within its margin, and a
  second ECO round extracts the routed result of the first and repairs
  again, since routing the first round's clock trims moved other branches
  (probe r26). The top's hold at FF is +4.2 ps at sign-off (r28), against
  +0.05 ps in r25.
- The scan restitch after the clock tree moves the port itself where a
  scan_out port's net carries logic of its own; r27's top had lost that
  logic to the new chain end (design review C12). The top's final netlist
  passes equivalence and every gate simulation in r28.
- Mutants: partition 23 is caught by the overflow run, and partition 7
  and 99 by the partition's own bench (tb/bf_partition_tb.sv), an extra
  bench of its sign-off: 29 of 30 caught (19 of 20 control) in r21's,
  r25's and r27's sign-off, against 27 of 30 in r14.
- `make lint`: no Verilator warnings; the RTL changes for it leave both
  levels' synthesized netlists byte for byte as they were.
- Hand-off: `make views` writes GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and SDC of each mode for both levels, and
  `make clock-tree-report` the latency at every regional gate and
  partition pin in both modes at three corners; both ran in the release's
  steps of `make signoff` (r28), and the integration notes give the SoC
  team the views' use, the clock latencies, port budgets, supply, IR drop, resets
  and scan setup.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift through
  every chain, a four-state reset simulation, clock insertion, skew and
  pin arrivals, flat timing with the regional gates' enable paths, and
  the clock tree report. The views' own check passes on r28's views, every
  Liberty arc within 2.4 ps of flat timing, and its fault target fails on
  each damaged view, as it must.

### Open

- Release 1.0 is not one build of one commit from an empty folder: r27
  built the partition on f1b07bc, and r28 the top on 779b16b (see Release
  and status). One uninterrupted `make signoff` of 779b16b or later from
  an empty build folder is still to be run; r27 took 2 h 45 min at 10
  threads to the top's sign-off, and the views and own checks add about
  an hour.
- Partition 0's `scan_clk` pin trails its `core_clk` pin by 20.8 ps at
  SS in r28, 4.2 ps inside the partition's 25 ps shift window. The ECO
  trims only a leading pin, so a trailing one has no repair if routing
  moves it further.
- Clean runs of the flow at the same thread count do not repeat exactly:
  r20's and r23's partitions had equal synthesis and placement reports,
  but detailed placement swapped a few pairs of cells, and the routes and
  final netlists differ.
- Seven mutants survive. Top 4, 12 and 21 keep a partition's gate open in
  idle symbols, which costs power only, and sit inside `bf_top`, which no
  bench may read. Partition 1 needs a front-end reset shorter than one
  `dfe_clk` cycle. Top 97 shows only after resets shorter than their
  minimum. Partition 107 releases the partition's reset before any input
  can reach it. Top 106 leaves an unreset copy of `ctl_active` that feeds
  only logic held in reset. The partition's own bench does not count at a
  release, where the partition stands at 28 of 30.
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
| `make ci` | The landing checks: sign-off lock, design, bench, coverage and mutants at both levels, the partition through global placement with its failure checks, early sign-off at both levels from the placed partition's views, and the floorplan and scan check with its fault case |
| `make place-partition`, `make place-top` | Both levels through detailed placement |
| `make route-partition`, `make route-top` | Both levels through the final stage, with extraction |
| `make gds-partition`, `make gds-top`, `make abstract-partition` | GDS of each level, and the partition's LEF and one Liberty view per corner from its routed database |
| `make signoff` | Both levels to GDS, the sign-off run of each, the hand-off views, every own check with its fault target, and the clock tree report; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv from the run |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (a setup and a hold view of each at the top), netlist, SPEF and SDC of both levels, in `build/LEVEL/views/` |
| `make views-check`, `make views-check-fault` | Each view read back (GDS in KLayout, LEF against the database, SDC onto netlist and SPEF, the arcs of both Liberty views of two placed tops against flat timing), and the same on four damaged views |
| `make clock-tree-report` | Latency at every regional gate and partition pin, and each domain's insertion and skew, in both modes at SS, TT and FF |
| `make check-cells`, `check-channels`, `check-clocks`, `flat-timing`, `scan-shift-sim`, `reset-sim` | One own check each; every one has a `-fault` twin |
| `make check-floorplan` | The floorplan and scan rules on the placed databases |
| `make lint` | Verilator lint of the RTL |

The test command is `make ci`. Build results go to `build/`. Each stage
reruns only when the content of its committed inputs changes, so a build
folder kept from an earlier checkout resumes from the stage that changed,
and an empty one rebuilds every stage.
