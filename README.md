# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Routed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_route.png)

The routed top of run r13 (commit 4ef7ddf), 320.544 x 159.840 um.

## Status

The design is not signed off as a whole. The partition is: its whole
sign-off run on commit 44645dd ends SIGNOFF PASS with 27 checks passed
(run r15). The top is routed to GDS (run r13), and its whole sign-off run
in both modes on commit ff91079 ends SIGNOFF OPEN (run r15): 25 checks
pass, and ir, slack, clocks and electrical are open; each of its
misses is a row of signoff/pending with its figure. The project's own
checks ran on both final netlists: the top's core_clk skew over the whole
domain and flat timing fail, as listed below. The RTL is frozen
(doc/plan.rst, section 11).

Figures are from the runs named, on the commits given there. Timing is at
SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold at FF
and SS.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | sign-off bench, r15 (runs/signoff.csv) |
| Layer input to FIFO write | at most 20 cycles | 18 cycles, asserted on every sample | bench, RTL assertions |
| Partition sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r15, 44645dd |
| Partition setup and hold, sign-off | 0 ps | setup +1.5 ps (SS), hold +3.7 ps | r15 |
| Partition DRC, LVS, routing, IR drop | clean, 1% | DRC passes on 36 of 80 windows (13,218 markers in 13 rules that sign-off does not judge), LVS and routing pass; 0.28% | r15 |
| Partition power on the workload | none set | 13.09 mW | r15 |
| Partition utilization at the floorplan | 62% | 62.0%; 67% after clock tree and repair | r08 |
| Partition outline | from 62% utilization | 73.008 x 93.960 um | r08 |
| Top sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, open: ir, slack, clocks, electrical | r15, ff91079 |
| Top setup and hold, sign-off | 0 ps | setup +9.4 ps (SS); hold: see the open items | r15 |
| Top DRC, LVS, routing, IR drop | clean, 2% | DRC passes on 106 of 528 windows (59,592 markers in 19 rules that sign-off does not judge), LVS and routing pass; IR drop 2.51% VDD, 2.12% VSS (miss) | r15 |
| Top routing | no violations | 0 after 15 passes, 217,928 um; 0 after the ECO | r13 |
| Top power on the workload | none set | 79.37 mW, each partition at the 13.09 mW of its own run | r15 |
| core_clk insertion, whole domain | at most 600 ps | 596.3 ps SS, 333.9 ps FF, 427.2 ps TT | check-clocks, r15 |
| core_clk skew, whole domain | at most 100 ps | 123.1 ps SS (miss), 75.6 ps FF, 93.1 ps TT | check-clocks, r15 |
| core_clk skew inside each partition | at most 80 ps | 37.1 ps SS | check-clocks, r15 |
| Partition core_clk pins | within 25 ps | 7.9 ps SS, 6.7 ps FF, 3.7 ps TT | check-clocks, r15 |
| dfe_clk insertion, skew | at most 350 ps, 80 ps | 290.7 ps, 16.1 ps (SS) | check-clocks, r15 |
| Flops behind clock gates | at least 85% | partition 99.2%; top 89.3%; whole block 98.3% | check-cells, r15 |
| SLVT share of cells | at most 35% | partition 4.5%, top 2.1%, whole block 4.3% | check-cells, r15 |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | check-channels, r15 |
| Scan shift through every chain, final netlists | every bit | 18 chains at the top, 4 in the partition | scan-shift-sim, r15 |
| Control outputs known after reset, final netlists | no X | pass at both levels | reset-sim, r15 |
| Flat timing, both modes, every corner | 0 ps | functional mode passes at SS, FF and TT (setup +1.5 ps, hold +2.2 ps at FF); shift mode fails (setup -152.3 ps at SS, hold -238.5 ps at SS, -175.1 ps at FF) | flat-timing, r15 |
| Partition size (N_MAC 2) | planned 22,000 cells | 25,583 synthesized | r08 |
| Top size | planned 9,000 cells | 6,357 synthesized, 8,574 after routing (taps, fill and decap apart) | r15 |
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
  timing ECO on the routed database (threshold swaps, then hold cells
  routed in), extraction, GDS and one timing view per corner, each in a
  session of its own.
- The partition signed off (r15): SIGNOFF PASS in both modes at every
  corner, with scan_out[3]'s port buffer restored by the port-buffer stage.
- The top routed to GDS (r13): a 6 um clock-root fence in the band's
  middle took global-route overflow from 704 to 145 after five
  iterations, and the detailed router cleared it in 15 passes.
- `make lint`: the cell models' timescale is now the default, which leaves
  6 Verilator warnings (listed below).
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift
  simulation through every chain, a four-state reset simulation in Icarus,
  clock insertion, skew and pin arrivals, and flat timing. All ran on the
  final netlists in r15.

### Open

- Top sign-off misses (signoff/pending, r15): slew over 0.32 ns at 82
  pins at SS, worst on the scan_clk net, which has neither port buffer nor
  tree from its port to the clock mux and the four partitions; clock-pin
  slew over 60 ps at 18 of the top's register clock pins (131.8 ps);
  hold of the front-end outputs in shift mode (260 endpoints, -290 ps at
  SS), whose budget counts from the mean scan_clk arrival through the core
  tree while their registers are clocked from the dfe_clk pins; and 14
  stream inputs in shift mode, up to 1.5 ps short at FF.
- core_clk skew over the whole domain is 123.1 ps at SS against 100: the
  SRAM clock pins arrive first (473.3 ps) and store 3's write request last
  (596.3 ps). Insertion is 596.3 ps against 600.
- Flat timing (r15): functional mode passes at every corner (setup
  +1.5 ps at SS, hold +2.2 ps at FF). Shift mode fails: 731 setup misses
  at SS (worst -152.3 ps, from core_rst_n into u_part3's FIFO) and hold
  misses at every corner (worst -238.5 ps at SS, -175.1 ps at FF). Nearly
  all end at D inputs of scan flops, which shift mode does not capture,
  and at the front-end outputs (the sign-off miss above). 15 end at scan
  inputs, which it does capture: the first flops of the partitions'
  chains and of top chain 0 miss hold by up to 76.9 ps at FF. The top's
  sign-off, which times the partitions through their views, reports none
  of these 15; the cause is not yet found. The flat script does not yet
  leave out the D inputs in shift mode, and that needs a proof of its own.
- `make signoff` has not run as one command from a clean checkout. Its
  steps ran one by one in r15: each level's sign-off from a checkout of
  the commit named, and the own checks with `make -k` on the final
  databases.
- The top's stages before the ECO ran with the SDC of 2680dc9, before the
  port budgets of the other mode were added (r13); `make` from a clean
  checkout runs every stage with them.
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
