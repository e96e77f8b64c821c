T12: the top signed off with the leading-edge rules
===================================================

Run T12 is the whole sign-off of layout f of run T11 at commit c4e7e8f,
with the bench that runs ``two_paths`` and draws a first run that falls from
its first lag, after run P11. It wrote its figures with ``--record``.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutant 1 of the new draw, which T11 left alive, is caught by the bench run
``backpressure``. The survivors 3, 18, 26, 28, 90 and 105 are reasoned about
in the verification document; none was proved.

================================== ============ ============
Figure                             T10          T12
================================== ============ ============
Setup, slow corner                 +17.21 ps    +22.51 ps
Hold, fast corner                  +14.74 ps    +10.94 ps
Drop VDD, VSS (top)                1.21%, 1.43% 1.10%, 1.43%
Power on the workload              305.9 mW     306.4 mW
Clock latency (mean), port skew    477 ps, 12.0 509 ps, 41.6 ps
Synthesized cells                  16,901       27,579
Mutants all, control               26/30, 19/20 26/30, 18/20
Coverage lines, branches           99.0, 98.6%  99.1, 98.5%
Verdict                            PASS         PASS
================================== ============ ============

The drop adds to 0.36% + 1.10% = 1.46% on VDD and 0.55% + 1.43% = 1.98% on
VSS, within 2.5% (the project's summed check gives its own figure).
