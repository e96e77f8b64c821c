P10: partition sign-off with the bench's resets in mid-sweep
============================================================

Run P10 judged the layout of run P9 again after the bench's ``mbist`` run
gained two core resets in the middle of a BIST sweep (commit 144cf9e),
which answer mutant 95 of the partition's draw, the BIST controller's read
flag kept through a reset. The whole sign-off at commit 9231951:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 781 s
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================== ============ ============
Figure                             P9           P10
================================== ============ ============
Mutants caught, control            17 of 20     18 of 20
Mutants caught, all                26 of 30     26 of 30
RTL simulation of the nine runs    38.2 s       35.4 s
================================== ============ ============

Every layout, timing, power and drop figure equals run P9's. The
simulation times depend on the machine's load. Mutants 16, 17, 26 and 28
(all) and 100 and 108 (control) still survive; the verification document
gives the reasoning on each.

The sign-off's DRC runs on 40 of the partition's 198 windows, drawn by a
seed. Beside this run, the DRC alone with seeds 2 to 5 (``--only drc``)
passed on each draw; how many distinct windows the five draws covered was
not counted.
