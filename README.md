# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Placed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_place.png)

The placed top of run r04 (commit 3e26d80), 320.5 x 148.5 um; the outline
is now 320.544 x 159.840 um, with a wider broadcast band (r11) and four
rows below the partitions for the front-end port buffers (r12).

## Status

The design is not signed off. The partition is built to GDS and its whole
sign-off run ends OPEN, with one listed miss (run r10, figures below). The
top is not yet routed. Its clock tree, floorplan and hold repair were
reworked in r12 (commit be8a61f): hold buffers after the tree fell from
2,583 to 536, the partition pins arrive within 3.3 ps of each other, and
global routing converged to no overflow, where r11 stopped at 17,479. On
global-route parasitics the top then misses setup by up to 2.36 ns before
repair (1.14 ns after), and each incremental reroute after repair ran for
more than 30 minutes; the run did not reach detailed routing in this
round (runs/r12_top_route.rst). So the top has no GDS and no sign-off run
in either mode yet. The RTL is frozen (doc/plan.rst, section 11).

Figures are from the runs named, on the commits given there. Timing is at
SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold at FF
and SS.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | sign-off bench, r10 |
| Layer input to FIFO write | at most 20 cycles | 18 cycles, asserted on every sample | bench, RTL assertions |
| Partition setup and hold, routed, every mode and corner | 0 ps | pass (sign-off slack, 36 of 36 items) | r10 |
| Partition setup WNS at SS, own extraction | 0 ps | +1.5 ps after 11 threshold swaps (-18.8 ps before) | r08 |
| Partition hold WNS, own extraction | 0 ps | +3.7 ps at FF, +0.4 ps at SS | r08 |
| Partition DRC, LVS, routing, IR drop | clean, 1% | clean; 0.28% | r10 |
| Partition power on the workload | none set | 13.09 mW (clock 3.34 mW) | r10 |
| Partition utilization at the floorplan | 62% | 62.0%; 67% after clock tree and repair | r08 |
| Partition outline | from 62% utilization | 73.008 x 93.960 um | r08 |
| Partition core_clk skew, internal | at most 80 ps (60 planned) | 37.1 ps SS, 22.7 ps FF, 27.2 ps TT | check-clocks, r08 |
| Partition dfe_clk insertion, skew | at most 350 ps, 80 ps | 289.0 ps, 16.1 ps (SS) | check-clocks, r08 |
| Flops behind clock gates | at least 85% | partition 99.2%; top 89.3%; whole block 98.3% | check-cells, r08 partition and r09 top after its tree |
| SLVT share of cells | at most 35% | partition 4.5%, top 1.8%, whole block 4.3% | check-cells, same |
| Channels between partitions | under 10 um | 8.064, 8.016, 7.968 um | check-channels, r09 and r11 |
| Top floorplan and scan rules | pass | pass, dfe_clk pins 0.36 um from their groups' middle, no row within 2 um of a macro | check-floorplan, r12 |
| Partition size (N_MAC 2) | planned 22,000 cells | 25,583 synthesized | r08 |
| Top size | planned 9,000 cells | 6,369 synthesized, 10,777 after tree and hold repair | r01, r09 |
| Coverage | 90% of lines and branches | partition 99.1% and 99.2%, top 99.5% and 99.6% | sign-off coverage, 62b170a |
| Top setup and hold after the tree | 0 ps | setup -21.9 ps, hold -6.5 ps at FF (estimated wires) | r09 |
| Top hold buffers after the tree | as few as the skew allows | 536 (2,583 in r09) | r12 |
| Top partition pins, core_clk at SS | within 25 ps | 252.4 to 255.7 ps (22 ps apart in r11) | r12, after the tree, placement estimates |
| Top global route | no overflow | 0 after 40 iterations (17,479 after 20 in r11) | r12 |
| Top setup WNS on global-route parasitics | 0 ps | -2,363.7 ps before repair, -1,143.2 ps after; hold -360.5 ps | r12 |
| Top routing, GDS, sign-off, flat timing, core clock over the whole domain | see the design plan, section 10 | not built | none |

### Closed

- Specification, plan, integration notes and review table (doc/), with
  the second review's cases S6 and S7 fixed in the RTL and covered by bench
  runs review2 and restart.
- Full RTL of both levels, frozen at 62b170a. Bench coverage above 99% at
  both levels, checked in `make ci`.
- The flow of both levels from RTL to GDS, with databases per stage: clock
  trees, chains restitched by clock leaf, repair after the tree with port
  budgets re-read, global and detailed routing, a threshold-swap ECO on the
  routed database, extraction, GDS and one timing view per corner, each in
  a session of its own.
- The partition to GDS (r08), DRC, LVS and routing clean, with its timing
  met in both modes at every corner by sign-off.
- The top's tree and floorplan for routing (r12, be8a61f): local clock
  gates and late leaves lifted in their trees, a buffer at each SRAM clock
  pin, trimmed delay chains, the clock mux and regional gates in the
  band's middle, the shared logic above the band with the gates that feed
  its registers, and four rows below the partitions for the front-end port
  buffers. Hold buffers after the tree 536 (2,583 in r09); global routing
  converges with no overflow.
- The project's own checks, each with a fault target that fails on a
  damaged input: gated-flop and SLVT share, channels, scan shift
  simulation through every chain, a four-state reset simulation in Icarus,
  clock insertion, skew and pin arrivals, and flat timing.

### Open

- The top's routing. In r12 global routing converged (no overflow), but
  on its parasitics the top missed setup by 2,363.7 ps at SS before repair
  and 1,143.2 ps after (746 endpoints), and hold by 360.5 ps; placement
  estimates had read +2.3 ps of core_clk setup and +6.0 ps of hold at FF
  after the tree. A route of
  the same database with eight iterations and overflow allowed read
  -153.5 ps of core_clk setup at SS and -8.3 ps of hold at FF; one run to
  convergence without any repair read -2,690.1 ps and -445.1 ps. So the
  detours that resolve the congestion, not the repair, cost the slack:
  the converged routes hold 349,012 um of wire against 262,049 um after
  five iterations.
  The worst path of the short route is a decoder word fanned out to 49
  loads into store 0's write data (an AO21 into 44.8 fF, 356 ps slew),
  captured behind the SRAM pair 0 gate, whose output runs about 100 um
  from the band's middle to its drive buffer (185.7 ps slew). Each
  incremental reroute after a repair step ran for more than 30 minutes,
  and the run did not reach detailed routing in this round. Probes and
  their figures are in runs/r12_top_route.rst.
- The top's clock targets over the whole core_clk domain (insertion at
  most 600 ps, skew at most 100 ps) are measured on placement estimates
  only. After the tree of r12 the top's registers arrive 466.1 to
  569.2 ps at SS and the partitions' flops about 502 ps on average (pins
  252.4 to 255.7 ps, plus the partition's own 246.8 ps), which would be
  about 103 ps of skew against 100; the final report needs the routed
  top.
- The partition's scan_out[3] has no port buffer (signoff/pending): repair
  removed it in r08. The flow now keeps port buffers, but the partition
  was not rebuilt with it.
- Top: routing, GDS, sign-off in both modes, flat timing and the clock
  report of the whole core_clk domain; `make signoff` has not yet run to
  the end. The scan shift and four-state reset simulations have run on
  netlists of the placed databases only, flat timing and the top's clock
  check on stand-in netlists with estimated parasitics; their fault
  targets passed on those inputs. Figures from the final netlists are
  still to come.
- In shift mode OpenSTA passes no clock edge through a clock gate whose SE
  is held high. The flat timing script holds SE at 0 there and drops the
  gates' enable checks, which leaves 20 endpoints that it counts apart.
- `make lint` reports 25 Verilator warnings (timescale of the cell models,
  the 16-cycle `$past`, unused scan inputs of the partition, a hidden name
  and an asynchronous reset net), unchanged since before the freeze.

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
