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
