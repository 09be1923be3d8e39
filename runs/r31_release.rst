================================================================
r31 two clean builds of 3a3af55: release 1.0.1
================================================================

1 Runs
======

Two clean clones of commit 3a3af55, each on an empty build folder of its
own, were built side by side from 12:19. The commit orders the
partition's fence, the top's reset repair and the ECO's rerouted nets by
name (run r30), and fixes every layout stage at 8 threads on the C
library's generic maths path.

- Build A: ``make signoff SIGNOFF_FLAGS=--record THREADS=6
  SIGNOFF_PART_THREADS=4``, one command from 12:19:20 to 18:27:09
  (6 h 8 min), which ended with:

  .. code-block:: text

     signoff: every step passed

- Build B: ``make gds-top gds-partition abstract-partition``, then
  ``make views`` and ``make stage-sums``, from 12:19:25 to 17:05:14.

Both builds ran beside the stage probes of run r30 for their first hour,
at a load of 50 to 100 on the 15 cores, so their stage times are longer
than r29's. Once A's ``--record`` runs had written runs/signoff.csv, that
file was copied into B's clone and ``signoff run --release`` was run on
B's build at each level, each into a folder of its own.

2 Repeat
========

``make compare-builds`` in A, with ``OTHER`` set to B's build folder,
compared the checksums of every stage's DEF, both netlists, the SPEF,
the GDS without its time stamps and every view of both levels:

.. code-block:: text

   PASS bf_partition: 32 results equal
   FAIL bf_top: 4 of 35 results differ, first views bf_top_ff.lib
     differs: views bf_top_ff.lib
     differs: views bf_top_ff_min.lib
     differs: views bf_top_tt.lib
     differs: views bf_top_tt_min.lib

Every stage's database, both netlists, the SPEF, the GDS and all of the
partition's views are equal, and the databases were also equal byte for
byte. Four of the top's views are not: its setup and hold Liberty
views at TT and FF. At FF 18 lines of ``bf_top_ff.lib`` differ, all in
the timing checks of the input ``scan_en``, where A writes checks
against ``dfe_clk2`` and ``dfe_clk3`` and B against ``dfe_clk3`` alone,
with other values:

.. code-block:: text

   533c533
   <         related_pin : "dfe_clk2";
   ---
   >         related_pin : "dfe_clk3";
   536c536
   <           values("-128.91125");
   ---
   >           values("-125.11830");

The views are written from both levels' final netlists and SPEF, equal
in both builds, by one OpenSTA session a corner at 8 threads. After the
run, two sessions of the FF view at one thread on A's netlists and SPEF
wrote equal files, in about 9 minutes each, and both differ from A's and
from B's. That points at the timer's threads; the cause inside the tool
was not found, and the views of A are the release's. The top's
floorplan and power grid equal r29's, since the partition's LEF did not
change; every later stage differs from r29, because the partition's
floorplan does.

A later reading of the six views as sets of timing groups, rather than
line by line, found the same groups with the same values in A and B:
every view names all five functional clocks at ``scan_en``, and the two
builds list ``scan_en``'s groups (and at TT those of ``dfe_rst_n0`` to
``dfe_rst_n3``) in another order. The lines above are two groups that
changed places, not a check that one build lacks. Release 1.1 writes the
top's views at one thread.

``make compare-builds-fault``, which compares the sums with a copy in
which one placement's checksum was changed, failed as it must:

.. code-block:: text

   FAIL bf_partition: 1 of 32 results differ, first 3_place def
   compare-builds-fault: the comparison failed on the changed placement, as it must

3 Flow
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Synthesis
     - 25,583 cells, the netlist of r29
     - 6,333 cells
   * - Global route
     - overflow 0 (30.3% of resources used)
     - overflow 0 (9.9% used)
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Top's tree step (FLW-0068)
     - inside a partition 41.9 ps, partition pins 15.9 ps
     - top leaves 471.6 to 541.3 ps (69.8 ps), SRAM pins 40.8 ps ahead,
       domain 90.8 ps
   * - Port buffers
     - 70; one ECO route stopped on a pin without access point
       (``g_mac[1].u_cmac.cb_i[21]_reg/SE``) and routed again
     - 31
   * - First ECO round
     - 43 setup swaps, one net split for slew; its route stopped once on
       ``u_fifo.entry[7][61]_reg/SE`` and routed again
     - 122 hold swaps, hold cells at 5 endpoints, one buffer ahead of the
       ``scan_clk`` pins of partitions 2 and 3 and of the gates of SRAM pairs
       0 and 3
   * - Second ECO round
     - one slew driver swapped; nothing else to do
     - 85 hold swaps, hold cells at 18 endpoints
   * - Flow's final report at SS
     - setup +10.9 ps; hold +4.2 ps FF
     - setup +1.4 ps; hold +1.5 ps FF, +5.6 ps SS

4 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS bf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (B, --release)
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (B, --release)
   PASS  record       16 of 16 items passed, 0 s                                                             (both, B, --release)

The first two lines are A's ``--record`` runs. Both ``--release`` runs
on B compared B's figures with the runs/signoff.csv that A wrote. The
release bars leave out the partition's own bench, so there the
partition's mutants stand at 28 of 30 (18 of 20 control), against 29
of 30 in A's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, functional mode
     - +10.9 ps
     - +1.4 ps
   * - Setup at SS, shift mode
     - +446.4 ps
     - +758.3 ps
   * - Hold at FF, functional, shift
     - +4.2, +4.2 ps
     - +1.5, +1.5 ps
   * - Hold at SS, functional, shift
     - +16.7, +16.7 ps
     - +5.6, +5.6 ps
   * - Static IR drop
     - 0.35%
     - 0.98%
   * - Power
     - 13.16 mW
     - 79.69 mW
   * - Cells synthesized, placed
     - 25,583, 28,529
     - 6,333, 8,573
   * - Utilization, routed
     - 67.9%
     - 70.4%
   * - Lines, branches covered
     - 99.1%, 99.2%
     - 99.5%, 99.6%
   * - Mutants caught (control)
     - 29 of 30 (19 of 20)
     - 27 of 30 (18 of 20)

4.1 Worst paths
---------------

The worst path of each level and mode in its sign-off run is given
below, in ps.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - Path
   * - Partition, setup, functional, SS
     - +10.9
     - ``g_mac[0].u_cmac.op_xi[4]_reg`` to ``g_mac[1].u_cmac.pp_ii[11]_reg``:
       the operand's two fanout buffers (25 and 48 loads) and 14 gates of
       the partial-product adder, 867 ps of data in a 941 ps period; the
       capture clock arrives 28.8 ps before the launch clock
   * - Partition, setup, shift, SS
     - +446.4
     - ``dfe_rst_n`` to ``u_fifo.read_gray[1]_reg``, against the 3.0 ns
       input budget
   * - Partition, hold, functional and shift, FF
     - +4.2
     - ``u_fifo.entry[6][61]_reg`` QN straight to
       ``u_fifo.entry[9][52]_reg`` SI, a scan link between two FIFO
       entries behind different synthesized gates, whose capture clock
       arrives 20.9 ps after the launch clock
   * - Partition, FIFO storage bound, functional, SS
     - +31.8
     - ``u_fifo.entry[3][43]_reg`` to ``fe_data[43]_reg`` through five
       ``BUFx2`` hold cells (410 ps) and four gates of the read
       multiplexer, against the bound of 941.2 ps
   * - Top, setup, functional, SS
     - +1.4
     - ``u_symbol_timer.symbol_q[0]_reg`` through nine gates of the load
       request logic to ``ENA`` of the synthesized gate ``_8276_``, whose
       clock pin, lifted up the trunk, arrives at 354 ps against the
       launch leaf's 514 ps; the gate's setup takes 78 ps
   * - Top, setup, shift, SS
     - +758.3
     - ``dfe_rst_n0`` to ``u_dfe_reset_sync0.stage[0]_reg``, against its
       bound
   * - Top, hold, functional and shift, FF
     - +1.5
     - ``beat_data[54]_reg`` through one inverter to ``hold_data[54]_reg``:
       the launch leaf (``clkbuf_leaf_4_root_clk``, 254 ps) is one of the
       early leaves of plan section 5.3, the capture register lies below
       the synthesized gate ``_8284_`` and a wire buffer (314 ps)
   * - Top, hold, functional and shift, SS
     - +5.6
     - ``u_symbol_timer.pending_q[3]_reg`` to ``status_mask[13]_reg``

5 Own checks
============

.. code-block:: text

   check-cells      partition 99.2% gated, 4.5% SLVT; top 89.3%, 1.8%; whole block 98.3%, 4.4%
   check-channels   8.064, 8.016, 7.968 um
   check-clocks     core_clk insertion ss 529.8, ff 299.6, tt 380.5 ps (limit 600)
                    core_clk skew ss 84.8, ff 51.0, tt 61.1 ps (limit 100); at ss earliest
                      u_store2.u_sram_b.u_macro/clk 444.9, latest u_store3.wr_req_reg/CLK 529.8
                    inside each partition ss 39.8 to 40.0 ps (limit 80)
                    partition core_clk pins ss 4.4, ff 12.0, tt 8.4 ps (limit 25)
                    dfe_clk insertion 295.9 ps, skew 10.5 ps at ss (limits 350, 80)
   flat-timing      func: setup +1.4 ps (SS); hold +5.6 (SS), +1.5 (FF), +9.7 (TT);
                    regional gate enables +316.9 ps at SS
                    shift: setup +357.4 ps (SS); hold +5.6 (SS), +1.5 (FF), +9.7 (TT)
   scan-shift-sim   18 chains at the top, 4 in the partition, every bit out as shifted in
   reset-sim        every control output known after reset, both levels
   views-check      GDS, LEF and the twelve SDC files pass; all ten Liberty arcs
                    within 4.4 ps of flat timing at every corner
   views-check-fault  fails on each of its four damaged views, as it must

Every own check's fault target failed on its damaged input, as it must.
``make views-check`` and ``make views-check-fault`` ran in A's clone
beside A's own checks, once the views were written. Flat timing in this
run still listed the 416 front-end registers as clocked twice in both
modes, since the script's change for functional mode (design review C14)
came after 3a3af55. That script was then run in functional mode at SS,
TT and FF on this build: the same slacks, and no register listed with
two clocks.

6 Clock tree report
===================

An excerpt of ``make clock-tree-report`` (both levels' final netlists and
SPEF timed flat), nominal latest rising arrivals in ps:

.. code-block:: text

   Functional mode, latest rising arrival
   Point                        Clock            ss       tt       ff
   u_gate_part0.u_icg/CLK       core_clk       86.7     61.2     47.4
   u_gate_sram2.u_icg/CLK       core_clk      293.2    214.7    169.9
   u_gate_cfg.u_icg/CLK         core_clk      242.1    177.0    140.2
   u_part0/core_clk             core_clk      247.9    179.8    142.8
   u_part0/dfe_clk              dfe_clk0       30.8     21.1     16.6
   Shift mode, latest rising arrival
   u_part0/core_clk             scan_clk      384.4    277.3    217.9
   u_part0/scan_clk             scan_clk      403.8    291.0    227.8
   u_part2/core_clk             scan_clk      380.0    268.9    205.9
   u_part2/scan_clk             scan_clk      394.6    282.8    219.4
   Clock          Corner   Sinks      Min  Insertion    Skew  Earliest, latest
   core_clk       ss       21721    444.9      529.8    84.8  u_store2.u_sram_b.u_macro/clk, u_store3.wr_req_reg/CLK
   core_clk       ff       21721    248.6      299.6    51.0  u_store2.u_sram_b.u_macro/clk, hold_data[122]_reg/CLK
   dfe_clk0       ss         104    285.4      295.9    10.5  u_part0/u_fifo.u_write_pointer_sync.stage[1]_reg/CLK, u_part0/fe_data[0]_reg/CLK
   core_clk@sram  ss           8    444.9      479.7    34.7  u_store2.u_sram_b.u_macro/clk, u_store0.u_sram_a.u_macro/clk
   scan_clk       ss       22137    581.4      713.9   132.5  u_store2.u_sram_b.u_macro/clk, u_part0/fe_data[0]_reg/CLK

7 Against r29
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r31
   * - Partition setup, hold FF (both modes)
     - +3.9, +2.1 ps
     - +10.9, +4.2 ps
   * - Top setup, hold FF
     - +6.2, +4.3 ps
     - +1.4, +1.5 ps
   * - core_clk domain skew SS, FF, TT
     - 85.0, 50.8, 53.2 ps
     - 84.8, 51.0, 61.1 ps
   * - Partition core_clk pins SS, FF, TT
     - 14.5, 21.0, 18.4 ps
     - 4.4, 12.0, 8.4 ps
   * - core_clk insertion SS
     - 529.2 ps
     - 529.8 ps
   * - dfe_clk insertion, skew SS
     - 325.8, 9.1 ps
     - 295.9, 10.5 ps
   * - Top wire length (sign-off)
     - 188,202 um
     - 180,623 um
   * - Cells placed, partition and top
     - 28,527; 8,688
     - 28,529; 8,573

The partition gained setup and hold margin and its core_clk pins came
closer together; the top lost margin on both, and its worst paths are
the ones described in section 4.1. Every target is met.

8 Not checked
=============

- The ``--record`` runs on A ran the DRC deck on 36 of the partition's 80
  windows and 106 of the top's 528; the others were not run there.
- The flow's own checks read the SRAM's typical view at every corner, so
  the SRAM clock pin figures are estimates.
- Both builds ran on this machine. No build was made on another machine,
  so a dependence on the machine beyond the thread count and the C
  library's maths path was not measured.
