T10: top sign-off with the bench's resets in mid-sweep
======================================================

Run T10 judged the layout of run T9 again with the bench of commit 144cf9e,
after run P10, at commit 9231951. Every check passed, the record check
against the figures of run T9 included:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 222 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's draw caught 26 of 30 and 19 of 20 in control, as in run T9, with
survivors 3, 17, 25, 27 and 90. The nine bench runs took 43.7 s of RTL
simulation together, over the 40 s that the sign-off asks for, while the
partition's DRC ran beside it; run P10 measured 35.4 s for the same bench.
The bench's time is a note of the sign-off, not a failed item.

================================== ============ ============
Figure                             T9           T10
================================== ============ ============
Setup, slow corner                 +17.21 ps    +17.21 ps
Hold, fast corner                  +14.74 ps    +14.74 ps
RTL simulation of the nine runs    30.7 s       43.7 s
Verdict                            PASS         PASS
================================== ============ ============
