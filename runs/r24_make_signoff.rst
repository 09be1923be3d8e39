==================================================
r24 Clean make signoff of bc7c1b9, stopped
==================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
bc7c1b9 on an empty build folder, started at 15:58 with the port buffer
fix, the last trim of the tree step and the top's ``scan_clk`` pin trim.
It was stopped at 16:37 during the partition's detailed route, for two
reasons:

- r22's routed top, run through the ECO of this commit, read the domain's
  skew at 112.7 ps at SS, and the top of this commit would have met the
  same routing. The regional gate trim of the ECO (commit 104394c) took
  r22's layout to 72.9 ps, and the release run r25 was started with it.
- ``signoff run`` refuses ``--release`` together with ``--record``
  ("CI and releases compare figures with the record; write it in a run of
  your own"), and without ``--record`` the sign-off runs would have judged
  the new layout against r21's record. r25 therefore runs ``make signoff``
  with ``--record`` and ``signoff run --release`` at both levels after it.

2 Not run
=========

Nothing of this run was kept. No stage after the partition's global route
was run.
