M1: make signoff from a clean checkout
======================================

Run M1 cloned commit a216134 into an empty folder, with an empty ``build``,
and ran ``make signoff`` with the default of 4 tool threads. It rebuilt both
levels from the RTL to GDS, wrote the hand-off views, ran the whole sign-off
of the partition and then of the top, and then the project's own checks. It
ended with exit 0 after 2,617 s (43.6 minutes), on a machine that was also
running CI and other checks.

.. code-block:: text

   == hand-off views in build/handoff: 12 files of srs_part, 13 of srs_top
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   12 passed, 0 failed
   78 passed, 0 failed
   8 passed, 0 failed
   PASS  idle_power: 7.8% of full load in standard cells (4.413 mW against 56.534 mW), at most 15%
   checks passed

The synthesized netlists, final DEFs and final netlists of both levels were
bit for bit those of runs P9 and T9 (SHA-256 compared), so the top's
``record`` check, which compares the figures with ``runs/signoff.csv``,
passed. Every figure of the sign-off and the checks equals that of runs P9,
T9 and C2.

======================================== ============
Step                                     Result
======================================== ============
Partition and top to GDS, both views     pass
Sign-off of ``srs_part``                 SIGNOFF PASS
Sign-off of ``srs_top``                  SIGNOFF PASS
Flat timing, 12 mode and corner items    12 of 12
Scan shift                               78 of 78 chains
Targets                                  8 of 8
Idle power                               7.8%
======================================== ============

The run predates the bench's core resets in mid-sweep (commit 144cf9e), and
the hand-off of the scan maps (commit a3ce892), so its ``handoff`` folder
has no chain maps.
