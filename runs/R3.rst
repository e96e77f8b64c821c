R3: release 1.1, make signoff from a clean checkout with the release bars
=========================================================================

Run R3 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 82d3d69, with an empty build folder, on 15 cores (106 minutes,
exit 0). It rebuilt both levels to GDS and their views, gathered the
hand-off views, signed off the partition and then the top, both with the
release bars (``--release``: nothing may be open), checked the top's power
feed points, ran the project's own checks, timed the hand-off constraints
against the project's, checked the budgets table, and printed the SHA-256
of the final layouts.

.. code-block:: text

   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power sources: PASS: [power] sources in signoff/srs_top.toml equal build/srs_top/power_sources.toml, VDD 396, VSS 396
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks passed
   18 passed, 0 failed (tolerance 0.5 ps)
   budgets: PASS, doc/budgets.rst is current

Both levels' record checks compared the run's figures with those in
``runs/signoff.csv`` (run P11 for the partition, run T13 for the top).

An earlier start of this run, on the machine that made runs P11 and T13,
was cut off by that machine's stop during the own checks, after both
sign-offs had passed; its partition netlists and final DEF were then byte
for byte those of run R2 (release 1.0). The run recorded here is the whole
one, started again from an empty build on the machine that replaced it.

Every final file of both levels
equals the one that runs P11 and T13 left in the working build, though R3
ran on another machine of the same kind:

========================== ==================================================================
File                       SHA-256
========================== ==================================================================
``srs_part/final`` DEF     fbaf8d66a8354af140e9dfbdb9e8b7b9bcc859f115185c84c6557891ec7afeb8
``srs_part/final`` GDS     18cdcf9e5ee459be4a6eb244295acef2b7d52271d813af9de3d0a6196a8df72a
``srs_top/final`` DEF      c7c2686b733d6791b61b89dc809026cad47f92ebff91b5a0e16d63fc82f37fcf
``srs_top/final`` GDS      25678c03e230662270a95a6b8e594b59559348c1fe668ab7f77f2674377307b6
========================== ==================================================================

The partition's DEF hash is also that of release 1.0 (run R2). Its GDS
hash differs from 1.0's only because 1.0's merge wrote the time into the
file; from 1.1 on a GDS of the same layout has the same hash.

Figures
-------

================================================ ==================== ====================
Figure                                           Partition            Top
================================================ ==================== ====================
Setup at SS, hold at FF (sign-off)               +37.22 ps, +9.995 ps +46.33 ps, +13.23 ps
Clock skew, port skew at SS (sign-off)           18.8 ps, 8.4 ps      23.9 ps, 17.4 ps
Mean ``clk`` latency at the registers, SS        279 ps               451 ps
Mutants (all, control)                           27 of 30, 18 of 20   26 of 30, 18 of 20
Coverage (lines, branches)                       99.49%, 98.82%       99.07%, 98.52%
Power (sign-off workload, TT)                    72.26 mW             306.06 mW
Flat timing, both levels, every mode             13 of 13: +34.64 ps setup at SS, +10.00 ps hold at FF
``rpt_tready``                                   reaches 68 registers, all in the report's output stage
Partition clock pins, SS late                    nw 240.0, ne 239.8, sw 238.8, se 238.6 ps (spread 1.4 ps)
Partition clock pins, FF late                    nw 142.7, ne 142.6, sw 141.6, se 141.4 ps (spread 1.3 ps)
Slew at those pins, SS and FF                    22.1 to 22.9 ps, 12.9 to 13.2 ps
Scan shift                                       82 of 82 chains
Targets                                          8 of 8; placed cells 144,749 (4 x 27,459 + 34,913)
Idle standard-cell power                         8.3% (4.739 of 56.856 mW)
Hand-off constraints, worst setup at SS          30.6253 ps, equal    45.2711 ps, equal
RTL bench runs, all together                     58 s                 65 s
================================================ ==================== ====================

The bench runs took longer than the 40 s that the sign-off asks the runs to
stay under (it only notes this); in run T13 they took 34.4 s at the top on
the machine then in use. The R3 machine was a new one of the same kind,
with the same tool versions; no other run shared it.

Each corner's timing view of the partition is written in a session of its
own, so that no view takes another corner's delays. In this build the
smallest clock-to-output table entry of the partition's outputs is 59.5 ps
in the fast view (``scan_out[12]``) against 124.4 ps in the slow view, and
the largest 263.6 ps against 539.6 ps (``bist_fail[2]``): the fast view
carries fast delays. The values were read from the two Liberty files.
