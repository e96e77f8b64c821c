G9, P18, T22 and T23: release 1.6 with the one-symbol echo test
===============================================================

With one symbol, a block-0 path that the rules had found was moved to a
separate, stronger later path whose profile lag is its copy lag L + 1,024
(delays 1,096 apart) or the copy of its image (1,024 apart). The copy rule
decided by the larger sum, which holds for one path and its copies. With
one symbol block 1 holds no copy of a block-0 path, so the later path's sum
always won, and the copy check let the move stand because the later path
lies where the copy would. Block 0 holds of a later path only its prefix
echo, at most 72 samples of it against the path's 1,024 - u. A move with
one symbol therefore also needs the kept lag and its image to hold at most
four times what the echo of the moved result could put there (commits
81a3be0 and edb456b; specification, section Judging a candidate). In the
resolver the copy pass adds up the kept pair and each copy's pair, and a
new state judges the moved result before the copy check.

The echo test keeps 94 more flops in the resolver. A first synthesis with
the kept pair and both copies' pairs in registers of their own (156 flops)
gave the top 6,431 scan flops on ``clk``, which need chains of 402 where
the specification allows 400, and the scan stitch stopped. The kept pair
and the 1,024 copy's pair now share one register, the kept pair's
logarithm is taken when the copy's first lag arrives, and the other
logarithms in the new state, so 6,369 flops fill 16 chains of 399.

G9 synthesized and laid out the top again from the new netlist (4 threads),
with the partition as in G4. P18 signed off the partition again (P17, run
before the bench package followed the echo test, failed its bench, gate
simulation, coverage and mutants on one backpressure run and is not
counted). T22 signed off the top with ``--record`` and T23 ran it whole.

============================== ============ ============ ============
Figure                         G8           G9           Goal
============================== ============ ============ ============
Top, synthesis cells           27,377       29,068
Top, flow setup after routing  +18.02 ps    +18.04 ps
Top, flow hold at FF           +10.09 ps    +10.55 ps
Top, sign-off setup, hold      +15.1, +8.4  +18.3, +7.7  +10 ps, > 0
Top, layout-added cells        4,003        4,244        at most 4,768
Top LVT share                  4.9%         5.8%
Partition clock pins, SS/FF    0.1/0.2 ps   1.4/0.9 ps   at most 5 ps
Flat timing, setup at SS       +15.71 ps    +15.90 ps    at least +10 ps
Flat timing, hold at FF        +5.68 ps     +5.68 ps     positive
Top standard-cell power        3.476 mW     3.399 mW     at most 3.68 mW
Full-load power, idle share    54.261, 6.3% 54.183, 6.2% 55.65 mW, 15%
Longest search in the bench    38,349       38,351       39,456 cycles
============================== ============ ============ ============

Model figures (``model/multipath_sweep.py`` and ``model/edge_sweep.py``,
seeds fixed), before and after the echo test:

=================================================== ========== ==========
Family                                              545f108    81a3be0
=================================================== ========== ==========
Second run behind a copy, earlier path reported     40         40
Later path elsewhere in the class, block-0 path     25         25
Later path at the copy lag L + C, block-0 path      17         34
One clean path beyond 1,023, noise 500 (of 90)      78         76
One clean path beyond 1,023, noise 1,000 (of 90)    88         88
=================================================== ========== ==========

Four of the six copy-lag misses left have two symbols, where the block-0
path's own copies lie in block 1 as well; in the other two the rules took
another lag than the block-0 path before the copy rule. The two new misses at noise 500
(delays 1,209 and 1,320) are block-0 sidelobes that cross as a second run:
the old rule moved them to block 1 by the larger sum, and the echo test now
keeps them because they hold more than an echo could. In the
specification's section What the rules cannot tell apart they stand with
the sidelobe limit.

Sign-off
--------

.. code-block:: text

   P17: FAIL  bench  14 of 15 items passed
        fail run/test=backpressure,report_held,seed=9: ... expected ... edge 1501 peak 1429 ...
   P18: SIGNOFF OPEN srs_part_1228 (not signed off): 26 passed; open: power, ir, goals
   T22: PASS  mutants  2 of 2 items passed
        86.667 % (at least 85), 26 of 30 caught; 80 % (at least 70), 16 of 20 caught
   T22: SIGNOFF OPEN srs_top_1228 (not signed off): 25 passed; open: power, ir, levels, goals
   T23: PASS  record  18 of 18 items passed
   T23: SIGNOFF OPEN srs_top_1228 (not signed off): 26 passed; open: power, ir, levels, goals

============================= ==================== ========================
Check                         srs_part_1228 (P18)  srs_top_1228 (T22, T23)
============================= ==================== ========================
Setup at SS, hold at FF       +19.2 ps, +5.2 ps    +18.3 ps, +7.7 ps
Mutants                       passed               26 of 30, 16 of 20
Checks passed                 26                   25 (T22), 26 (T23)
Open (``signoff/pending``)    power, ir, goals     power, ir, levels, goals
============================= ==================== ========================

The top's draw changed with the RTL. Its control survivors are 96, the
copy check's first term held true (95 in the earlier draw), which the
two-symbol case ``copy_refused_308`` kills now that the echo test refuses
``copy_refused_225``'s move as well; 104, killed by the own induction
proof as before; and 110, new, the 1,040 copy's strongest lag written
outside its sets, which the resolver's unit bench kills
(``tests/mutants/top/README.rst``).

The project's checks on G9's layouts:

=================== ==================================================== =======
Check               Result                                               Verdict
=================== ==================================================== =======
flat-timing         +15.90 ps setup at SS, +5.68 ps hold at FF            PASS
scan-shift          82 of 82 chains                                      PASS
clock-pins          1.4 ps at SS, 0.9 ps at FF                           PASS
grade-power         partition 6.855 mW, 0.00795 mW leakage; top 3.399    PASS
                    mW, 0.00829 mW leakage, at 813.8 ps
targets             9 passed; ``cells_added_part`` 4,417 and ``ir_drop``  listed
                    (no drop in the reports) listed; top 4,244 added
idle-power          6.2% of full load (3.352 of 54.183 mW)               PASS
hand-off SDC        18 of 18 within 0.5 ps                               PASS
power feed points   360 VDD and 360 VSS points alike                     PASS
pin order           the three tables equal the final DEFs                PASS
scan and spare maps rewritten from G9 (6,763 top scan flops, 592 spare    current
                    cells, none wired)
budgets             ``doc/budgets.rst`` rewritten from G9                current
=================== ==================================================== =======

Not run for G9: a release run, the drop (the power item stays open for the
locked bench's clock), and mutant 110 in the four-state simulator.
