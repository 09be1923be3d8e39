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
   * - top, second
     - 1d8216d
     - top after its final ECO (r13), 8 jobs, with ``--record``
     - @VERDICT@

2 Partition
===========

.. code-block:: text

   Setup slack      +1.5 ps (func, SS)
   Hold slack       +3.7 ps (every mode and corner)
   DRC, LVS         clean on 36 of 80 windows; traced to the cells' pins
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

4 Second top run
================

@SECOND@
