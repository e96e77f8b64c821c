R2: release 1.0, make signoff from a clean checkout
===================================================

Run R2 is ``make signoff`` in a fresh clone of commit 290d678, with an empty
build folder, on 15 cores (64.7 minutes, exit 0). It rebuilt both levels to
GDS; both final DEFs came out byte for byte the same as those of runs P11
and T12. It then gathered the hand-off views, signed off the partition,
checked the top's power feed points, signed off the top, ran the project's
own checks, timed the hand-off constraints against the project's and
checked the budgets table.

.. code-block:: text

   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power sources: PASS: [power] sources in signoff/srs_top.toml equal build/srs_top/power_sources.toml, VDD 396, VSS 396
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks passed
   18 passed, 0 failed (tolerance 0.5 ps)
   budgets: PASS, doc/budgets.rst is current

The record checks of both levels compared the run's figures with those that
runs P11 and T12 wrote, and passed.

================================================ ==================== ==================
Figure                                           Partition            Top
================================================ ==================== ==================
Setup at SS, hold at FF (sign-off)               +37.22 ps, +9.99 ps  +22.51 ps, +10.94 ps
Flat timing, both levels, every mode             12 of 12: +17.36 ps setup at SS, +10.00 ps hold at FF
Scan shift                                       82 of 82 chains
Targets                                          8 of 8; summed drop 1.98% (VSS), start utilization 52.99%
Idle standard-cell power                         8.9% (5.11 of 57.24 mW)
Hand-off constraints, worst setup at SS          30.6253 ps, equal    13.2494 ps, equal
================================================ ==================== ==================

The hand-off comparison runs on the flow's own parasitics, which the
hand-off folder holds, so its slacks differ from sign-off's. Idle power rose
from 7.8% (run C2) to 8.9%, mostly the report queue's delayed leaves and the
larger spine.

``signoff run signoff/srs_top.toml --release`` on the same checkout
afterwards gave ``SIGNOFF PASS srs_top: 30 passed``. The partition's
``--release`` run was not made at this commit.
