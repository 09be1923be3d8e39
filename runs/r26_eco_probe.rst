==============================================================
r26 port buffers and ECO rounds on r25's routed databases
==============================================================

1 Runs
======

Three probes on copies of r25's build, each from r25's routed database
(``5_2_route.odb``) of one level, with the flow scripts of commits 9fe2334
and f1b07bc. They decided the release commit's port buffer stage and ECO;
none of them is a sign-off run.

* Top, ``port_buffers.tcl``, ``eco.tcl``, ``eco_apply.tcl`` and
  ``final.tcl`` of 9fe2334 at 8 threads, then ``make views-check`` on the
  result (r25's partition kept).
* Top, the second ECO round of f1b07bc (``5_4_eco``) on the first probe's
  routed result, then ``final.tcl``, at 6 threads.
* Partition, ``make abstract-partition`` of 9fe2334 at 6 threads, which
  reran its port buffer stage, ECO and final stage.

2 Causes
========

**Hold cells only at failing endpoints.** In r25 the top's ECO left hold at
FF at +0.4 ps on its own timing, although its margin is 4 ps. The threshold
swaps stop after five rounds or when nothing is left to swap, and the hold
cell pass that follows named only endpoints with negative slack, so paths
between 0 and the margin got no cell. The pass now names every endpoint
within the margin (9fe2334).

**Port drivers far from their ports.** views-check found the top's view of
``scan_out[2]`` 12.0 to 12.7 ps optimistic in r25. Its port was driven by a
wire buffer 139 um away; a timing view applies the external load at that
buffer and flat timing at the far end of its wire. On r25's final
databases the last driver stood up to 222 um from the top's ports
(``scan_out[5]``) and 107 um from the partition's (``scan_out[1]``). The
port buffer stage now puts a buffer beside every output whose driver stands
more than 20 um away (9fe2334).

**Routing the ECO's clock trims.** In the first probe the ECO's own timing
read hold at FF +4.0 ps, and the routed result read -1.7 ps (TNS -10.6 ps)
at ``hold_data[85]_reg`` from ``beat_data[85]_reg``. The capture branch's
first buffer after ``clk_top_root2453`` went from 24.1 to 28.6 ps: the
trims routed in on that root's branches changed its net. The flow now runs
a second ECO round (f1b07bc) that extracts the routed result again and
repairs setup and hold without further trims.

3 Results
=========

.. code-block:: text

   top, port buffers     [INFO FLW-0025] ECO: 31 port buffers added.  (ECO route 13 min, 0 violations)
   top, first round      [INFO FLW-0021] ECO: 9 setup and 47 hold threshold swaps, 0 setup misses left.
                         [INFO FLW-0027] ECO: hold cells at 6 endpoints, 0 hold misses left.
   top, second round     [INFO FLW-0021] ECO: 0 setup and 89 hold threshold swaps, 0 setup misses left.
                         [INFO FLW-0027] ECO: hold cells at 4 endpoints, 0 hold misses left.
   partition             [INFO FLW-0025] ECO: 70 port buffers added.  (one DRT-1231 retry, FLW-0073)
                         [INFO FLW-0021] ECO: 43 setup and 0 hold threshold swaps, 0 setup misses left.

Flow timing (``6_final.rpt`` or the ECO's report, the flow's own
extraction, not sign-off's), core_clk:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold FF
     - Hold SS
   * - r25 top, final
     - +11.5 ps
     - 0.0 ps
     - +5.0 ps
   * - top, first round, ECO's timing
     - +5.7 ps
     - +4.0 ps
     - +5.9 ps
   * - top, first round, routed and final
     - +10.3 ps
     - -1.7 ps
     - +1.4 ps
   * - top, second round, routed and final
     - +10.3 ps
     - +4.3 ps
     - +5.0 ps
   * - r25 partition, final
     - +4.8 ps
     - +3.2 ps
     - +16.1 ps
   * - partition, first round, final
     - +3.6 ps
     - +3.8 ps
     - +18.2 ps

views-check on the top's views from the first probe (r25's partition)
passed every arc at every corner: ``scan_out[2]`` +1.1 ps for setup and
-1.1 to -1.2 ps for hold, the widest ``s_axis_tready`` at 1.2 to 1.9 ps.
The partition's port buffer stage took 48 minutes at 6 threads and the
top's 15 minutes at 8, against 22 and under 1 in r25. The second ECO round
was not run on the partition in these probes, and neither level was
signed off here.
