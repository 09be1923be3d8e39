==============================
r14 Surviving mutants
==============================

1 Run
=====

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``
at both levels, 4 jobs, before and after the bench change of this round.
Each survivor was also applied by hand to a copy of the RTL and run
through all twelve bench runs, and ten of them through a side-by-side
simulation of the original and the mutated design that compared every
port of ``bf_top`` every 50 ps, over the twelve runs and about 50 random
runs within the interface specification (random schedules, overflow
bursts, source stalls, loads into idle groups, front-end resets of at
least 8 cycles and core resets of at least 32 cycles at random phases).

2 Result
========

The bench's status run now ends with three underflows in active symbols,
each followed by 2,000 cycles with no sample and no configuration beat;
each ``stat_underflow`` bit must reach the top within its bound of the
interface specification, section 9. It catches survivor 100 of the
partition's draw (the FIFO reported quiet while its read side still ran,
its gate closed and the underflow flag waited for the next traffic). A
stall that did not underflow every group fails the run, seen once on a
copy that stopped after only three samples. The bench allows at most
twelve runs, and both benches have twelve, so the check runs inside
``+test=status``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught (all / control)
     - Lines / branches
     - Survivors
   * - partition, before
     - 27 of 30 / 17 of 20
     -
     - 1, 7, 23, 99, 100, 107
   * - partition, after
     - 27 of 30 / 18 of 20
     - 99.13% / 99.22%
     - 1, 7, 23, 99, 107
   * - top, after
     - 27 of 30 / 18 of 20
     - 99.48% / 99.60%
     - 4, 12, 21, 97, 106

3 Survivors without a test
==========================

None of the ten below changed a port of ``bf_top`` in the runs above. They
are listed as open weaknesses of the bench, not removed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - partition 7, 99; top 4, 12, 21
     - the partition's clock gate closes less often, or ``st_idle`` rises
       in the last two cycles of a load
     - power only; ``st_idle`` is a partition port, and the symbol timer's
       four-cycle hold covers the early rise
   * - partition 1
     - the FIFO's stop flag on a front-end reset shorter than one
       ``dfe_clk`` cycle
     - the interface specification, section 10.1, requires at least 8
       cycles
   * - partition 23
     - an overflow flag for a sample that meets a full FIFO in the first
       core cycle in which the write side sees a front-end reset
     - seen three times in a full-FIFO probe, each time behind a real
       overflow; the specification does not settle that cycle
   * - top 97
     - the write side regains room before it reopens after a reset
     - no difference after any reset of legal length
   * - partition 107
     - the partition's core reset is released one edge earlier
     - no sample or load can reach the partition that early
   * - top 106
     - ``u_part1.in_active`` is not cleared by the core reset
     - it copies ``ctl_active``, which the same reset clears, and all it
       feeds is held in reset

Covering the clock-gate survivors needs a bench of the partition on its
own, which the project does not have.
