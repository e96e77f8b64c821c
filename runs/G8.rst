G8, T20, P16 and T21: release 1.6 with the mended copy rule
===========================================================

Two multipath cases were reported at a later path. Three symbols with paths
at 1,356 and 1,317 (-3 dB) gave 1,356: the second run's peak, the block-0
copy of the 1,317 path, was judged, but a second peak that the copy rule
would move reported nothing. One comb-8 symbol with paths at 225 (-5 dB)
and 1,705 gave 1,705: the copy rule compared whole replica classes, and the
1,705 path's own lag lies in the 225 path's class in block 1. The copy rule
now judges the strongest lag of the larger sum as before, and its result
stands only at L + C or L + C - D1, the copies of the kept path and of its
image, unless the kept path came from its strongest replica. The second
run's peak goes through the same rules. To stay within six profile reads,
the resolver judges the second peak's members in the first candidate's
copy-rule read (commit 007c049).

G8 synthesized and laid out the top again from the new netlist (4 threads),
with the partition as in G4. P16 signed off the partition again, T20 the
top with ``--record``, and T21 the top's whole run once the partition's
run was current and the top's mutation row had left ``signoff/pending``.

============================== ============ ============ ============
Figure                         G7           G8           Goal
============================== ============ ============ ============
Top, synthesis cells           26,381       27,377
Top, flow setup after routing  +18.0 ps     +18.02 ps
Top, flow hold at FF           +10.1 ps     +10.09 ps
Top, sign-off setup, hold      +15.7, +9.2  +15.1, +8.4  +10 ps, > 0
Top, layout-added cells        4,620        4,003        at most 4,768
Top LVT share                  4.5%         4.9%
Partition clock pins, SS/FF    1.4/1.0 ps   0.1/0.2 ps   at most 5 ps
Flat timing, setup at SS       +4.9 ps      +15.71 ps    at least +10 ps
Flat timing, hold at FF        +5.7 ps      +5.68 ps     positive
Top standard-cell power        3.633 mW     3.476 mW     at most 3.68 mW
Full-load power, idle share    54.420, 6.6% 54.261, 6.3% 55.65 mW, 15%
Longest search in the bench    38,339       38,349       39,456 cycles
============================== ============ ============ ============

The top's netlist holds 996 more cells: the resolver keeps the first
candidate's path and the second peak's (a lag, a delay and a 34-bit value
each) and selects between them. Its cell area fell from 4,837 to 4,824 um2 after the layout and its power at
the grade's clock from 3.633 to 3.476 mW. Flat timing now passes: the
report output ``rpt_tvalid``, 4.9 ps in G7, has +26.1 ps, and the worst
path is the BIST fail flag at +15.71 ps. Why G7's placement left the report
output short was not traced.

Model figures of the two families (``model/multipath_sweep.py``, 40 cases
each, seeds fixed), before and after the mend:

=================================================== ========== ==========
Family                                              c8a8a52    007c049
=================================================== ========== ==========
Second run behind a copy, earlier path reported     29         40
Later path elsewhere in the class, block-0 path     1          25
Later path at the copy lag L + C, block-0 path      16         17
=================================================== ========== ==========

The model's tests, the generated cases' check and ``model/edge_sweep.py``
(78 of 90 at noise 500, 88 of 90 at 1,000) did not change. ``make bench``
passes 55 of 55 runs.

Sign-off
--------

.. code-block:: text

   P16: SIGNOFF OPEN srs_part_1228 (not signed off): 26 passed; open: power, ir, goals
   T20: PASS  mutants ... 26 of 30 caught, 17 of 20 in the control draw
        fail pending/all: nothing fails under the pending row srs_top_1228:mutants:all: remove the row
        fail srs_part: build/signoff/srs_part_1228/report.json says OPEN, but changed since: rtl/srs_resolve.sv
   T20: SIGNOFF FAIL srs_top_1228 (not signed off): 24 passed; failed: mutants, levels
   T21: PASS  mutants      2 of 2 items passed
        OPEN  levels: build/signoff/srs_part_1228/report.json says OPEN [open: listed at the block's level]
   T21: SIGNOFF OPEN srs_top_1228 (not signed off): 26 passed; open: power, ir, levels, goals

============================= ==================== ========================
Check                         srs_part_1228 (P16)  srs_top_1228 (T20, T21)
============================= ==================== ========================
Setup at SS, hold at FF       +19.2 ps, +5.2 ps    +15.1 ps, +8.4 ps
Mutants                       passed               26 of 30, 17 of 20
Open (``signoff/pending``)    power, ir, goals     power, ir, levels, goals
============================= ==================== ========================

The top's draw changed with the RTL. Its new control survivors are 95, the
copy check's first terms held true, which a two-path top-level case kills,
and 104, the resolver's image capture enabled in every cycle, which an own
induction proof shows equal at every output under two stated assumptions
(``tests/mutants/top/README.rst``). Top mutant 10 of G7's draw is gone
with the copy pass as it was. In the new RTL its change stops the resolver
in its drain state, and a top-level case (``edge_1008_second``) kills it.

The project's checks on G8's layouts:

=================== ==================================================== =======
Check               Result                                               Verdict
=================== ==================================================== =======
flat-timing         +15.71 ps setup at SS, +5.68 ps hold at FF            PASS
scan-shift          82 of 82 chains                                      PASS
clock-pins          0.1 ps at SS, 0.2 ps at FF                           PASS
grade-power         partition 6.855 mW, 0.00795 mW leakage; top 3.476    PASS
                    mW, 0.00718 mW leakage, at 813.8 ps
targets             9 passed; ``cells_added_part`` 4,417 and ``ir_drop``  listed
                    (no drop in the reports) listed; top 4,003 added
idle-power          6.3% of full load (3.440 of 54.261 mW)               PASS
hand-off SDC        18 of 18 within 0.5 ps                               PASS
power feed points   360 VDD and 360 VSS points alike                     PASS
pin order           the three tables equal the final DEFs                PASS
scan and spare maps rewritten from G8 (6,669 top scan flops, 592 spare    current
                    cells, none wired)
budgets             ``doc/budgets.rst`` rewritten from G8                current
=================== ==================================================== =======
