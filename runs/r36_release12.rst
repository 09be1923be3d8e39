=====================================================
r36 release 1.2: the benches at N_MAC 4
=====================================================

1 Runs
======

The block is built with ``N_MAC`` at 2, and the sign-off's bench,
coverage and mutants elaborate that value only, since a sign-off bench
may not override a parameter. The code that ``N_MAC`` at 4 switches on
was therefore never simulated, and a fault in it, such as the product
sequencer's operand index ANDed with the layer instead of ORed
(rtl/bf_product_sequencer.sv, line 121), passed every landing check.
``make bench-nmac4`` (scripts/bench_nmac.py) now runs every run of the
block's bench and of the partition's own bench with each ``bf_partition``
instance at 4, on copies of rtl/bf_top.sv and tb/bf_partition_tb.sv.
The RTL is unchanged. Four things were run.

- ``make bench-nmac4`` and ``make bench-nmac4-fault`` at commit 5c49e81,
  8 jobs each, side by side (2 min 18 s).
- A clean clone of commit 10ead19 (release 1.1's documents after it;
  the same RTL, constraints, flow scripts and sign-off configurations as
  commit 5c49e81) on an empty build folder, with an empty HOME: ``make
  signoff SIGNOFF_FLAGS=--release THREADS=6 SIGNOFF_PART_THREADS=6``,
  one command from 11:52 to 14:22 (2 h 30 min). The session's machine
  had no build folder from an earlier session.
- A clone of commit 5c49e81 beside the locked limits, on that build:
  the same command, from 14:28 to 16:27 (1 h 59 min). No layout stage
  ran again, since no stage's inputs changed; both sign-off runs, the
  views, every own check and the stage sums ran.
- The landing checks on a clean clone of commit 5c49e81 with an empty
  HOME.

2 Benches at N_MAC 4
====================

.. code-block:: text

   make bench-nmac4
   bench-nmac: bf_top_tb: N_MAC 4 on 4 bf_partition instances of rtl/bf_top.sv
   bench-nmac: bf_partition_tb: N_MAC 4 on 1 bf_partition instance of tb/bf_partition_tb.sv
   bench-nmac: 13 of 13 runs passed at N_MAC 4

   make bench-nmac4-fault
     old: operand_index[m] <= 4'(4 * m) | {2'b00, product_slot_d2[2:1]};
     new: operand_index[m] <= 4'(4 * m) & {2'b00, product_slot_d2[2:1]};
   FAIL  bf_top_tb test=workload: ERROR 832.418 ns: group 3 sample 16 beat 0: got 0019ffc50019ffc5 expected 078afe6b0c84f931
   ...
   PASS  bf_partition_tb test=gate: BENCH PASS
   bench-nmac: 1 of 13 runs passed at N_MAC 4; 12 failed by the bench's checks, as they must

With the fault every product takes the weight of antenna 0's first
layer, so both antennas of a front-end word carry the same value, and
all 12 runs of the block's bench fail on the front-end data. The partition's own bench checks the regional gate and
``st_idle`` only, and passes. The same fault at ``N_MAC`` 2 changes no
elaborated logic, since the line lies in the branch that 4 selects.

Only this one fault was tried at 4. No coverage was measured at 4 and
no mutants were drawn there; that stays open.

3 Sign-off
==========

On the clean build of commit 10ead19, in its clone (no locked files
beside it, so the lock check prints N/A and the counts are one lower):

.. code-block:: text

   SIGNOFF PASS bf_partition: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every step passed

On the same build, from the clone of commit 5c49e81 beside the locked
limits:

.. code-block:: text

   SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Every figure of both reports equals run r35's (partition setup
+17.0 ps, hold +1.8 ps at FF, power 13.29 mW, IR drop 0.28%; top setup
+9.0 ps, hold +4.1 ps at FF, power 80.42 mW, IR drop 1.64%; outlines
8,553.4 and 60,595 um2). The release bars leave out the partition's own
bench, and the survivors are those of r35: partition 7 and 101, top 13,
22, 23, 28, 97 and 106. The own checks printed the figures of r35
(``core_clk`` insertion 541.5 ps and skew 96.6 ps at SS, flat timing's
functional setup +9.1 ps and hold +1.8 ps at FF, gated flops and SLVT
shares, channels), and each fault target failed on its damaged input.

4 Repeat
========

The clean build's sums (runs/r36_stage_sums.txt) against r35's:

.. code-block:: text

   python3 scripts/stage_sums.py --compare build/stage_sums.txt runs/r35_stage_sums.txt
       --levels bf_partition,bf_top --known bf_top/views/bf_top_{ss,tt,ff}{,_min}.lib
   PASS bf_partition: 32 results equal
   PASS bf_top: 29 results equal, 6 known to differ

The top's six Liberty views differ from r35's in their text, as in r35
(design review C15). The views that the second command wrote again on
the same build, from the same netlists and SPEF, differ in text from
the first command's as well; every other result of the two is equal. The
views of this run were not compared line by line with r35's, which this
machine does not hold, so whether they differ in order only, as r35's
did from r34's, was not checked.

5 Not run
=========

Coverage and mutants at ``N_MAC`` 4, other than the one fault above.
The survivors listed in section 3 were not analysed further.
