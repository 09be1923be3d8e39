# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of run r29 (commit d931a6c), 320.544 x 159.840 um.

## Release and status

Release 1.0 is commit d931a6c, signed off at both levels with every clock
target met, from one build: run r29 was `make signoff
SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_PART_THREADS=4` in a clean clone
of d931a6c on an empty build folder. It ran as one command from 04:19 to
08:16 (3 h 57 min) and ended "signoff: every step passed": both levels to
GDS, SIGNOFF PASS at both (partition 27 checks, top 29), the hand-off
views, every own check with its fault target, and the clock tree report.
`signoff run --release` then passed at both levels from the same build
(partition 28 checks, top 30), and `make views-check` and
`make views-check-fault` passed beside the last checks (record
runs/r29_make_signoff.rst).

runs/signoff.csv is the one r29's two `--record` runs wrote from the
layouts they judged; the record check of both release runs compared the
same layouts' figures with it and passed (16 of 16 items at each level).
Every figure below is r29's. The design's and the flow's files of d931a6c
are those of 779b16b; the commits after d931a6c change documents,
runs/signoff.csv and the routed picture only. The release before this one
was commit e16886a (run r25), whose top met hold at FF by 0.05 ps and
whose views missed one arc by 12.7 ps; both are mended here (design
review C9 to C11), and C12 mends the scan restitch that r27's top failed
on. The landing checks of commit 8421679 passed on a clean clone with an
empty HOME (ci: 5 passed, 0 failed, 24 min); later commits change the
README and the r29 record only.
The release before this one was commit e16886a (run r25), whose top met
hold at FF by 0.05 ps and whose views missed one arc by 12.7 ps; both are
mended here (design review C9 to C11), and C12 mends the scan restitch
that r27's top failed on. The landing checks of commit
8421679 passed on a clean clone with an empty HOME (ci: 5 passed,
0 failed, 24 min); later commits change the README and the r29 record
only.

Figures are from the runs named. Timing is at SS (0.63 V, 100 C) with 5%
OCV and the specified uncertainty, hold at FF and SS. Clock figures are
nominal, from check-clocks on the final netlists and SPEF of both levels
timed flat.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with the release bars 28 | r29 |
| Partition setup (SS), hold (FF and SS), both modes | 0 ps | setup +3.9 ps (func), +464.9 ps (shift); hold +4.1 ps (func), +2.1 ps (shift) FF; +19.4 ps, +15.9 ps SS | r29, sign-off |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars 30 | r29 |
| Top setup (SS), hold (FF and SS), both modes | 0 ps | setup +6.2 ps (func), +780.1 ps (shift); hold +4.3 ps FF, +4.8 ps SS | r29, sign-off |
| Flat timing of both levels, both modes, SS, FF, TT | 0 ps | func: setup +3.9 ps, hold +4.1 ps (FF), +4.8 ps (SS), +8.8 ps (TT); shift: setup +383.9 ps, hold +4.1 ps (FF), +4.8 ps (SS), +8.8 ps (TT) | r29, flat-timing |
| core_clk insertion | at most 600 ps | 529.2 ps SS, 297.0 ps FF, 372.2 ps TT | r29, check-clocks |
| core_clk skew over the domain | at most 100 ps | 85.0 ps SS, 50.8 ps FF, 53.2 ps TT | r29, check-clocks |
| core_clk skew inside each partition | at most 80 ps | 41.3 to 41.5 ps SS, 27.0 ps FF | r29, check-clocks |
| Partition core_clk pins | within 25 ps | 14.5 ps SS, 21.0 ps FF, 18.4 ps TT | r29, check-clocks |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 325.8 ps, 9.1 ps (SS) | r29, check-clocks |
| Gate enables | one cycle from the symbol timer's register | each regional gate's ENA driven straight from its enable register, which flat timing names as the startpoint at ENA; worst enable path +340.4 ps at SS; no RTL assertion states it (see Open) | r29, flat-timing |
| Regional gates | nine (four partitions, four SRAM pairs, configuration) | nine, each with its SE on scan_en | r29, check-clocks |
| Layer input to FIFO write | at most 20 core cycles | 18 cycles, asserted on every sample | bench, RTL assertion |
| Flops behind clock gates | at least 85% | partition 99.2%, top 89.3%, whole block 98.3% | r29, check-cells |
| SLVT share of cells | at most 35% | partition 4.5%, top 2.2%, whole block 4.3% | r29, check-cells |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.31%, top 0.98% | r29, sign-off |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | r29, sign-off bench |
| Partition cells | planned 22,000 | 25,583 synthesized, 28,527 placed | r29 |
| Top cells | planned 9,000 | 6,333 synthesized, 8,688 placed; over both levels (four partitions and the top) 108,665 synthesized and 122,796 placed, against about 97,000 planned | r29 |
| Partition utilization at the floorplan | 62% | 62.0%; 67.9% routed | r29 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | r29, check-channels |
| Outline | 6,860 um2 partition, 51,240 um2 top (frozen) | 73.008 x 93.960 um (6,859.8 um2); 320.544 x 159.840 um (51,235.8 um2) | r29, sign-off goals |
| Top routing | no violations | 0 at the end of detailed routing; global route overflow 0 | r29 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top, 4 in the partition | r29, scan-shift-sim |
| Control outputs known after reset, final netlists | no X | both levels | r29, reset-sim |
| Coverage | 90% of lines and branches | partition 99.1% and 99.2%, top 99.5% and 99.6% | r29, sign-off |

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
  check-clocks passes at SS, FF and TT, the domain at 73.8 ps (r25),
  86.9 ps (r28) and 85.0 ps (r29).
- Shift mode: `core_rst_n` is timed as a tester input on `scan_clk` at
  both levels, with the one-period bound kept in functional mode, and the
  partition gives paths between its core and front-end sides a 25 ps hold
  window. Flat timing passes in both modes at every corner (r19, r21,
  r25, r28, r29).
- The shared logic fence takes every gate fed only from it; the top's
  global route has no overflow (r19, r22, r25, r28, r29).
- The port buffer stage gives the port's name to the new net where the old
  driver's net bore it (r22), puts a buffer beside every output whose
  driver stands more than 20 um from it (r27, r28, r29), and an ECO route that
  stops on a pin without an access point (DRT-1231) routes that pin's net
  again (r25).
- The ECO gives hold cells to every endpoint within its margin, and a
  second ECO round extracts the routed result of the first and repairs
  again, since routing the first round's clock trims moved other branches
  (probe r26). The top's hold at FF is +4.2 ps at sign-off in r28 and
  +4.3 ps in r29, against +0.05 ps in r25.
- The scan restitch after the clock tree moves the port itself where a
  scan_out port's net carries logic of its own; r27's top had lost that
  logic to the new chain end (design review C12). The top's final netlist
  passes equivalence and every gate simulation in r28 and r29.
- Mutants: partition 23 is caught by the overflow run, and partition 7
  and 99 by the partition's own bench (tb/bf_partition_tb.sv), an extra
  bench of its sign-off: 29 of 30 caught (19 of 20 control) in r21's,
  r25's, r27's and r29's sign-off, against 27 of 30 in r14.
- `make lint`: no Verilator warnings; the RTL changes for it leave both
  levels' synthesized netlists byte for byte as they were.
- Hand-off: `make views` writes GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and SDC of each mode for both levels, and
  `make clock-tree-report` the latency at every regional gate and
  partition pin in both modes at three corners; both ran in the release's
  `make signoff` (r29), and the integration notes give the SoC
  team the views' use, the clock latencies, port budgets, supply, IR drop, resets
  and scan setup.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift through
  every chain, a four-state reset simulation, clock insertion, skew and
  pin arrivals, flat timing with the regional gates' enable paths, and
  the clock tree report. The views' own check passes on r29's views, every
  Liberty arc within 2.4 ps of flat timing, and its fault target fails on
  each damaged view, as it must.

### Open

- Partition 0's `scan_clk` pin trails its `core_clk` pin by 23.1 ps at
  SS in r29 (20.8 ps in r28), 1.9 ps inside the partition's 25 ps shift
  window. The ECO trims only a leading pin, so a trailing one has no
  repair if routing moves it further.
- Clean runs of the flow at the same thread count do not repeat exactly:
  r20's and r23's partitions had equal synthesis and placement reports,
  but detailed placement swapped a few pairs of cells, and the routes and
  final netlists differ. r29's partition, on the same flow files as r27's
  but for the restitch, made 81 setup swaps in its first ECO round against
  r27's 37. The margins that moved most are the partitions' core_clk pins
  at FF (21.0 ps of 25 in r29, 15.2 in r28) and partition 0's scan pin
  above.
- Seven mutants survive. Top 4, 12 and 21 keep a partition's gate open in
  idle symbols, which costs power only, and sit inside `bf_top`, which no
  bench may read. Partition 1 needs a front-end reset shorter than one
  `dfe_clk` cycle. Top 97 shows only after resets shorter than their
  minimum. Partition 107 releases the partition's reset before any input
  can reach it. Top 106 leaves an unreset copy of `ctl_active` that feeds
  only logic held in reset. The partition's own bench does not count at a
  release, where the partition stands at 28 of 30.
- The gate-enable target (one cycle from the symbol timer's register) has
  no RTL assertion. It rests on the RTL's port connections from
  `en_part_q`, `en_sram_q` and `en_cfg_q` to the gates' `enable` inputs,
  on flat timing, which names each gate's enable register as the
  startpoint of its ENA path, and on those paths' slack (+340.4 ps at SS
  in r29).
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
