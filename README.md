# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of run r17 (commit 2e53342), 320.544 x 159.840 um.

## Status

Both levels are signed off. The partition's whole sign-off run on commit
ea43b6b ends SIGNOFF PASS with 26 checks passed, and the top's whole run in
both modes on commit c976dd5 ends SIGNOFF PASS with 29 checks passed, its
partitions judged by their own run (run r17). signoff/pending is empty:
the six misses of r15 (slew, the scan_clk port buffer, front-end output
hold in shift mode, clock-pin slew, IR drop, stream-input hold) all pass
on r17's layout. The project's own checks ran on both final netlists
(r17): every one passes except flat timing in shift mode, listed below.
The RTL is frozen (doc/plan.rst, section 11).

Figures are from the runs named, on the commits given there. Timing is at
SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold at FF
and SS.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | sign-off bench, r17 (runs/signoff.csv) |
| Layer input to FIFO write | at most 20 cycles | 18 cycles, asserted on every sample | bench, RTL assertions |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 26 checks | r17, ea43b6b |
| Partition setup and hold, sign-off | 0 ps | setup +2.9 ps (SS), hold +2.1 ps | r17 |
| Partition slew, DRC, LVS, IR drop | 0.32 ns, clean, 1% | worst 0.3196 ns; DRC passes on the windows judged, LVS and routing pass; 0.28% | r17 |
| Partition power on the workload | none set | 13.09 mW | r17 |
| Partition utilization at the floorplan | 62% | 62.0%; 67% after clock tree and repair | r08 |
| Partition outline | from 62% utilization | 73.008 x 93.960 um | r08 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r17, c976dd5 |
| Top setup and hold, sign-off | 0 ps | setup +19.3 ps (SS); hold +2.6 ps (FF, func), +1.0 ps (FF, shift), +5.6 ps (SS) | r17 |
| Top IR drop, DRC, LVS | 2%, clean | 0.97% VDD, 0.97% VSS, each partition at the 13.09 mW of its own run; DRC passes on 106 of 528 windows (76,246 markers in 17 rules that sign-off does not judge), LVS passes | r17 |
| Top routing | no violations | 0 after 14 passes, 199,960 um; 0 after the ECO | r17 |
| Top power on the workload | none set | 79.41 mW, each partition at 13.09 mW | r17 |
| core_clk insertion, whole domain | at most 600 ps | 506.7 ps SS, 284.0 ps FF, 360.9 ps TT | check-clocks, r17 |
| core_clk skew, whole domain | at most 100 ps | 97.1 ps SS, 59.1 ps FF, 70.1 ps TT | check-clocks, r17 |
| core_clk skew inside each partition | at most 80 ps | 37.2 ps SS | check-clocks, r17 |
| Partition core_clk pins | within 25 ps | 2.7 ps SS, 9.7 ps FF, 6.1 ps TT | check-clocks, r17 |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 296.0 ps, 19.5 ps (SS) | check-clocks, r17 |
| Flops behind clock gates | at least 85% | partition 99.2%; top 89.3%; whole block 98.3% | check-cells, r17 |
| SLVT share of cells | at most 35% | partition 4.5%, top 2.4% | check-cells, r17 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | check-channels, r17 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top, 4 in the partition | scan-shift-sim, r17 |
| Control outputs known after reset, final netlists | no X | pass at both levels | reset-sim, r17 |
| Flat timing, both modes, every corner | 0 ps | functional mode passes at SS, FF and TT (setup +2.9 ps, hold +2.6 ps at FF); shift mode fails (setup -118.3 ps at SS, hold -64.1 ps at SS, -29.6 ps at FF) | flat-timing, r17 |
| Partition size (N_MAC 2) | planned 22,000 cells | 25,583 synthesized | r08 |
| Top size | planned 9,000 cells | 6,357 synthesized | r15 |
| Coverage | 90% of lines and branches | partition 99.1% and 99.2%, top 99.5% and 99.6% | sign-off coverage, r15 |

### Closed

- Specification, plan, integration notes and review table (doc/), with
  the second review's cases S6 and S7 fixed in the RTL and covered by bench
  runs review2 and restart.
- Full RTL of both levels, frozen at 62b170a. Bench coverage above 99% at
  both levels, checked in `make ci`. The status run also holds underflows
  followed by long silence, which caught a surviving mutant (r14).
- The flow of both levels from RTL to GDS, with databases per stage: clock
  trees, chains restitched by clock leaf, repair after the tree with port
  budgets re-read, global and detailed routing, a port-buffer stage and a
  timing ECO on the routed database, extraction, GDS and one timing view
  per corner, each in a session of its own.
- The ECO on the routed database (r17): threshold swaps for setup, slew
  and hold, flop swaps where data cells alone leave a setup miss, a buffer
  at the centre of a net's far loads where a flavour swap leaves a slew
  miss, a strong buffer after a launching flop and a delay buffer at a
  capturing flop's clock pin (with hold cells at its inputs) where setup
  still misses, and hold cells, ahead of the port buffer for output ports.
  New cells are routed in.
- The top's clock tree (r17): scan_clk buffered from its port, with a
  branch to each partition's scan_clk pin matched to its core_clk pin in
  shift mode; tree cells kept inside their fences; a leaf trim; each SRAM
  clock pin 40 ps ahead of its input registers. The whole core_clk domain
  passes its 100 ps skew limit, and every clock pin its slew limit.
- The top's grid (r17): M8 and M9 1.9 um wide every 10 um; the top's IR
  drop passes.
- In shift mode the partitions' front-end registers take scan_clk at the
  partition's scan_clk pin; the top's constraints model that with
  scan_clk_fe0 to scan_clk_fe3 on the dfe_clk ports (doc/plan.rst,
  section 7), and the front-end outputs pass their shift budget.
- `make signoff` ran as one command from a clean clone (r16, 6ba6a41):
  it rebuilt the partition, signed it off beside the top's build and ran
  every own check. It stopped in the top's ECO, on a hold miss at an
  output port, which the ECO now handles (r17).
- `make lint`: 6 Verilator warnings, listed below.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift
  simulation through every chain, a four-state reset simulation in Icarus,
  clock insertion, skew and pin arrivals, and flat timing. All ran on the
  final netlists in r17. The flat script's new rule that every port budget
  counts from a top register was seen to fail once, by hand, with the
  partitions' clock inputs left connected (r17, probe C).

### Open

- Flat timing in shift mode (r17). Setup misses at 849 endpoints at SS
  (worst -118.3 ps), all on core_rst_n's bound of one core period: in
  shift mode both levels' reset synchronizers pass their input, and the
  top's part (about 530 ps) and the partition's (about 535 ps) each meet
  their own level's bound but not the sum. Hold misses at D inputs inside
  the partitions between the core side and the front-end side (worst
  -64.1 ps at SS, -29.6 ps at FF, 267 endpoints at SS), such as the FIFO
  entries into fe_data. Shift mode does not capture D inputs, but the
  flat script times them; whether the scan_clk branches drift from their
  match after routing has not been traced. The script reports 416
  register pins with more than one clock in shift mode (the front-end
  registers, reached by scan_clk_fe<g> through the dfe_clk ports as well);
  its constrained rule passes.
- `make signoff` has not yet run to its end as one command: r16 stopped in
  the top's ECO. r17 ran the same steps through make targets in the build
  folder, with the partition's stages before its ECO taken from r16's
  clone, whose scripts for those stages do the same on the final commit.
- The top's ECO of r17 was computed three times on the same routed
  database (r17, section 3); the final one is what the committed scripts
  compute.
- Ten mutants survive the bench (r14): none changes a port of bf_top
  within the specification; the clock-gate ones need a bench of the
  partition on its own.
- `make lint` reports 6 Verilator warnings, all in the frozen RTL: the
  16-cycle `$past` (two), the partition's unused scan inputs (two), a
  hidden name in bf_cmac and the partition's core reset used both
  synchronously and asynchronously.
- In shift mode OpenSTA passes no clock edge through a clock gate whose SE
  is held high. The flat timing script holds SE at 0 there and drops the
  gates' enable checks, which leaves 20 endpoints that it counts apart.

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
| `make signoff` | Both levels to GDS, the sign-off run of each, and every own check with its fault target |
| `make check-cells`, `check-channels`, `check-clocks`, `flat-timing`, `scan-shift-sim`, `reset-sim` | One own check each; every one has a `-fault` twin |
| `make check-floorplan` | The floorplan and scan rules on the placed databases |

The test command is `make ci`. Build results go to `build/`. Make decides
by file dates, so a fresh checkout rebuilds every stage.
