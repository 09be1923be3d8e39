===================================================
r25 make signoff of the release candidate
===================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 104394c
on an empty build folder, started at 16:38 at 8 threads. The partition's
port buffer stage stopped after its detailed route (61 minutes in):

.. code-block:: text

   [ERROR DRT-1231] Pin result\[43\]_reg/SE does not have access point
   Error: port_buffers.tcl, 66 DRT-1231
   flow: bf_partition 5_3_ports failed

``result[43]_reg`` lies 26 um from the port buffer being routed in, on a
net the ECO did not touch. The ECO routing of both levels now takes the
wires off such a pin's net and routes again, up to three times (commit
e16886a, FLW-0073). The clone was brought to e16886a, which changes only
the inputs of the stage that failed, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_PART_THREADS=3`` was run again
in the same build at 17:30, so that it resumed from the partition's port
buffer stage, on the partition routed by the first start. The run is
therefore not a build of one commit from an empty folder: the partition's
stages up to its detailed route ran on 104394c at 8 threads, whose inputs
to those stages equal e16886a's, and every later stage of both levels ran
on e16886a at 12 threads.

.. code-block:: text

   [ERROR DRT-1231] Pin result\[43\]_reg/SE does not have access point
   [WARNING FLW-0073] ECO route: result[43]_reg/SE had no access point, its net net3191 is routed again.
