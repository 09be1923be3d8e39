==============================
r15 Sign-off of both levels
==============================

1 Runs
======

Every run below was made from a clean checkout of the commit named, with
the build folder of r13, and judged every check in both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Layout
     - Verdict
   * - partition
     - 44645dd
     - partition after its port-buffer ECO (r13), 4 jobs, 35 minutes
     - SIGNOFF PASS, 27 checks passed, none open
   * - top, first
     - 44645dd
     - top after its first ECO (r13), 8 jobs, 31 minutes
     - SIGNOFF FAIL: crossings, slack, clocks, electrical, levels, record
   * - top, final
     - ff91079
     - top after its final ECO (r13), 8 jobs, 32 minutes, with ``--record``
     - SIGNOFF OPEN, 25 checks passed; open: ir, slack, clocks, electrical

2 Partition
===========

.. code-block:: text

   Setup slack      +1.5 ps (func, SS)
   Hold slack       +3.7 ps (every mode and corner)
   DRC, LVS         pass on 36 of 80 windows (13,218 markers in 13 rules
                    not judged); metal and vias traced to the cells' pins
   Power            13.09 mW on the workload
   Mutants          27 of 30 and 18 of 20 caught (survivors in r14)

The row of signoff/pending for scan_out[3] is closed: the port-buffer
stage gave the port its buffer.

3 First top run
===============

The first run judged the layout of the first ECO and found, besides the
misses that remain in section 4:

- hold misses on paths that the flow's SDC never timed: the scan inputs of
  the partitions' dfe_clk chains against dfe_clk in functional mode
  (-55.9 ps at SS, u_part3/scan_in[3]) and the stream inputs against
  scan_clk in shift mode (-14.1 ps at FF, 34 endpoints). The flow SDC now
  adds both modes' port budgets, and the final ECO put 21 hold cells at
  18 endpoints;
- the front-end resets into the partitions had no crossing entry; they
  are listed with scheme other, since the partition's own run judges the
  synchronizer behind the pin;
- levels: no passing partition run had judged its GDS yet (the partition
  run above was still going); record: runs/signoff.csv had no top row.

4 Final top run
===============

Two runs between the first and the final one were stopped once they had
shown what signoff/pending needed: the lock refuses ``against`` in a file
that is not locked, the reset scheme wants flip-flops at a crossing's end
(the front-end resets enter the partitions as scheme other), and with
each partition counted at the power of its own passing run the top's IR
drop exceeds its share. runs/signoff.csv holds the final run's figures.

.. code-block:: text

   Setup slack      +9.4 ps (func, SS)
   Hold slack       -290.4 ps (shift, SS, front-end output hold); every
                    functional item passes
   Power            79.37 mW on the workload, each partition at 13.09 mW
   IR drop          2.51% VDD, 2.12% VSS (limit 2%)
   DRC              pass on 106 of 528 windows (59,592 markers in 19
                    rules not judged)
   Wire             217,995 um

Open, each a row of signoff/pending:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - electrical: slew
     - 82 pins over 0.32 ns at SS, worst _8325_/B 0.582 ns on scan_clk
   * - electrical: port buffers
     - scan_clk meets logic with no buffer
   * - slack: output hold, shift
     - 260 of 293 front-end outputs, worst -0.290 ns at SS
   * - slack: hold, shift, FF
     - 14 stream inputs, worst -1.5 ps
   * - clocks: slew
     - 18 of 1,985 register clock pins over 60 ps at TT, worst 131.8 ps
   * - ir: drop
     - 2.51% VDD, 2.12% VSS against 2%

5 Own checks
============

``make -k`` on the final databases of r13 and the partition, 4 threads:
every fault target failed as it must.

.. code-block:: text

   check-cells      gated flops 98.3% (top 89.3%, partition 99.2%);
                    SLVT 4.3% (top 2.1%, partition 4.5%)
   check-channels   8.064, 8.016, 7.968 um
   check-clocks     core_clk insertion 596.3 ps SS (limit 600), skew over
                    the whole domain 123.1 ps SS (limit 100): FAIL;
                    partition pins 7.9 ps apart; each partition 37.1 ps;
                    dfe_clk 290.7 ps, 16.1 ps
   flat-timing      func: setup +1.5 ps SS, hold +4.9 ps SS, +2.2 ps FF,
                    +9.9 ps TT: pass. shift: setup -152.3 ps at SS (731 D
                    inputs), hold -238.5 ps SS, -175.1 ps FF, -196.4 ps TT:
                    FAIL
   scan-shift-sim   18 top chains and 4 partition chains shift every bit
   reset-sim        no control output unknown after reset, both levels

In shift mode nearly all of flat timing's misses end at D inputs of scan
flops, which shift does not capture, or at the front-end outputs. Fifteen
end at scan inputs (the first flops of the partitions' chains and of top
chain 0, up to -76.9 ps at FF); the top's sign-off, which times the
partitions through their views, does not report them, and the cause is
not yet found.
