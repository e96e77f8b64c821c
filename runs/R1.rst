R1: both levels under the release bars
======================================

Run R1 ran the whole sign-off of each level with ``--release``, which
applies the release bars and allows no open item, at commit e8ad98e on the
layouts of runs P10 and T10, the partition first. Each wrote to a folder of
its own, so the reports of P10 and T10 stayed in place.

.. code-block:: text

   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of runs P10 and T10. CI ran on the same machine
meanwhile, and the nine bench runs took 47 s (partition) and 52 s (top) of
RTL simulation together, which the sign-off notes as over its 40 s.

Beside it, the DRC alone (``--only drc``) ran with seeds 2 to 5 at each
level, each seed drawing other windows: 40 of 198 at the partition and 173
of 864 at the top each time. All eight runs passed with no violation beyond
the stock rules; each top run took 16 to 18 minutes on 4 cores. How many
distinct windows the five draws of a level covered together was not
counted.
