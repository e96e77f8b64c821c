P11: the partition signed off again beside the leading-edge change
=================================================================

The leading-edge change of commit d336049 left the partition's RTL alone
but touched the project package (``SPINE_SCAN_CHAINS``), which the
partition's synthesis reads. The partition was synthesized again and its
netlist came out the same as run P10's, byte for byte
(``cmp build/srs_part/synth/srs_part.v`` against P10's copy), so none of its
layout stages ran again. Its GDS had been merged again in the meantime, and
the top's levels check (run T11) asks for a partition run that judged that
file, so run P11 is the whole sign-off of the same layout at commit
d336049, with the new bench, writing its figures with ``--record``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal of the locked limits (die area at most 17,422 um2) passes
with 17,421 um2. The mutant draw is the same as in P10 (26 of 30, 18 of 20),
and the bench now measures the longer search with the extra profile reads.

================================== ============ ============
Figure                             P10          P11
================================== ============ ============
Setup, slow corner                 +37.22 ps    +37.22 ps
Hold, fast corner                  +9.99 ps     +9.99 ps
Drop VDD, VSS                      0.36%, 0.55% 0.36%, 0.55%
Search of the last symbol (bench)  28,011       32,144 cycles
Verdict                            PASS         PASS
================================== ============ ============

Not run in P11: the case ``saturation`` (commit c4e7e8f), which catches the
partition's mutant 26 on the mutated netlist in a bench run of its own; the
partition's whole run has not judged it yet.
