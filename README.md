# Mataranka-BF

Mataranka-BF is the transmit time-domain beamformer of a 32T32R radio unit.
It takes four layers at 122.88 MSps on a 128-bit AXI4-Stream, weights and sums
them for sixteen antennas in four front-end groups, ramps each group's weights
from beam to beam across the cyclic prefix, and hands the results to each
front end through an asynchronous FIFO. It is built on ASAP7 at 1.0625 GHz as
a top, `bf_top`, with eight 256 x 64 SRAMs, and one hardened partition,
`bf_partition`, placed four times.

![Placed top level: four partitions on the south edge, SRAM pairs and shared logic in the north band](runs/bf_top_place.png)

The placed top of run r04 (commit 3e26d80), 320.5 x 148.5 um.

## Status

The design is not signed off. Both levels are placed at 1.0625 GHz; clock
trees, routing, GDS and the full sign-off runs are not built yet. The RTL is
not frozen.

Targets against measured results are given in the following table. Timing
is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty, with ideal
clocks because no clock tree is built yet.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput per antenna | at least 132.8 MSps | 132.81 MSps | sign-off bench, af081fb |
| Layer input to FIFO write | at most 20 cycles | 18 cycles, asserted on every sample | bench, RTL assertions |
| Partition setup WNS, core_clk, placement | about -47 ps at this stage, 0 at sign-off | -4.6 ps | r03, 3e26d80 |
| Top setup WNS, core_clk, placement | about -47 ps at this stage, 0 at sign-off | +2.1 ps | r04, 3e26d80 |
| Hold at FF | 0 ps | partition +2.0 ps, top -13.9 ps (ideal clocks, before hold repair) | r03, r04 |
| Partition utilization at the floorplan | 62% | 61.9% | r03 |
| SLVT share of cells | at most 35% | partition 4.4%, top 1.2% | r03, r04 |
| Partition size (N_MAC 2) | planned 22,000 cells | 25,524 synthesized | r01, 3e26d80 |
| Top size | planned 9,000 cells | 6,369 synthesized | r01, 3e26d80 |
| Mutants caught | 85% of 30, 70% of 20 | top 26 of 30, 17 of 20; partition passes | sign-off mutants, 471b978 |
| Early sign-off (sdc, constrained, exceptions) | pass | pass at both levels | make ci, 471b978 |
| Clock insertion, skew, IR drop, flops behind gates | see the design plan, section 10 | not measured | no clock tree yet |

### Closed

- Specification, plan, integration notes and review table (doc/).
- Full RTL of both levels, with N_MAC set to 2 from synthesis counts (r01).
- The self-checking top-level testbench and its reference model, written
  from the specification: all twelve runs pass on the RTL at both levels.
- Constraints for both levels and both modes, and the flow through detailed
  placement at both levels.

### Open

- Second-review case S6: a stop that lasts only a few dfe cycles ends the
  FIFO drain early, and an old entry is sent ahead of the next active
  symbol. `make probe-short-stop` shows the failure; it is kept out of the
  sign-off run list until the RTL is fixed.
- After an early back-to-back burst, a source that returns to its original
  timeline makes every group underflow once, although it keeps the lateness
  rule. The workload keeps the nominal rate from the end of the burst. The
  FIFO sizing argument in the interface specification, section 8.4, must be
  redone for this case.
- Clock trees, routing, GDS, views for hand-off, sign-off at both levels, the
  project's own scripts for clock targets, gated flop share, scan shift,
  four-state reset simulation and flat timing, and coverage.
- Hold at FF at the top, which is repaired after the clock tree.
- The top's scan stitching can end a chain on a reset synchronizer's first
  stage (seen on the placed top of a later run, chain 0 ending on
  `u_dfe_reset_sync0.stage[0]`). The floorplan check catches it on the placed
  top; the stitching fix is not in this commit, and `make ci` checks only the
  partition's chains, since CI does not place the top.
- In shift mode OpenSTA passes no clock edge through a clock gate whose SE is
  held high, so the flow's own check reports gated registers as unconstrained
  there and does not judge that count.

## Tools

The project needs the installed tools below, used where they lie.

| Tool | Use |
| --- | --- |
| `signoff` | The project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with read_slang | Synthesis |
| OpenROAD | Floorplan, placement, abstracts, checks |
| Verilator | Lint and the testbench |
| OpenROAD-flow-scripts' ASAP7 platform | Liberty, LEF and tracks, read in place through `FLOW_HOME` |

## Use

| Command | Result |
| --- | --- |
| `make ci` | The landing checks: sign-off lock, design, bench and mutants at both levels, the partition through global placement with its failure checks, early sign-off at both levels, and the floorplan and scan check with its fault case |
| `make place-partition`, `make place-top` | Both levels through detailed placement |
| `make abstract-partition` | LEF and one Liberty view per corner of the placed partition |
| `make check-floorplan` | The floorplan and scan rules on the placed databases |
| `make probe-short-stop` | The known failing case S6 |

The test command is `make ci`. Build results go to `build/`.
