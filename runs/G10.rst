G10, P21 and T24: release 1.6 with the one-symbol sidelobe test
================================================================

With one symbol and one strong clean path beyond lag 1,023, block 0's
window holds the start of that path's symbol, and at a high SNR its
correlation sidelobes there, 22 to 25 dB below the path, can cross the CFAR
as a second run. The copy rule of the second run found block 1's sum the
larger, but the echo test bounded the kept lag by the echo of the lag that
the copy rule found, which is no path, and refused the move. The sidelobe
stayed in block 0 and was reported about 1,000 samples before the path
(delays 1,209 and 1,320 of ``model/edge_sweep.py``, 1,332 and 1,352 of
clean one-symbol paths at noise 500). The second peak's move now also
stands where its two lags hold at most 128 times a sidelobe of the part of
the first candidate's block-1 path that block 0 holds (commits cdae6a1 and
a9d450b; specification, section Judging a candidate).

The layout needed three more changes than the rule:

- The first top with the new resolver stopped at global routing with 263
  tracks of overflow at the west partitions' edge beside the spine (x 96.9
  to 99.9 um, y 86 to 221 um). The placer had put about 1,080 spine cells
  in the channel between the west partitions, whose wires all leave by the
  channel's mouth and the strip west of the reference macros. A
  routability-driven placement left the placement as it was, since its
  estimate saw no congestion. Global placement now blocks the channels
  between north and south partitions and opens them again for the later
  stages (commits f2b1a35 and d97023c). Blocking the west channel alone
  moved the overflow to the east mouth (421 tracks at x 136 to 145 um).
- With the test taken in state ``ECHO`` alone, the path from the block
  base through the block lag, two logarithms and the sums missed 813.8 ps
  by 59 ps at ``echo_fits``. Both sides are now registered in ``CHOOSE``,
  a cycle ahead (commit c814790, 20 flops; the top's 6,389 ``clk`` scan
  flops fill 16 chains of 400).
- The resolver's unit vectors then showed that the first path's block lag
  was counted from the moved round's base, which is 0 where the copy rule
  moves into block 0. It is counted from block 1's base now, as the
  specification defines it (commit a86201d).

G10 synthesized and laid out the top again from a86201d's netlist (4
threads), with the partition as in G4. P21 signed off the partition again,
since its bench runs the top's RTL (P19 and P20 were stopped when the RTL
changed under them). T24 signed off the top with ``--record``.

============================= =============== ================ ===============
Figure                        G9              G10              Goal
============================= =============== ================ ===============
Top, synthesis cells          29,068          29,111
Top, flow setup after routing +18.04 ps       +18.01 ps
Top, flow hold at FF          +10.55 ps       +10.11 ps
Top, sign-off setup, hold     +18.3, +7.7 ps  +10.95, +8.95 ps +10 ps, > 0
Top, layout-added cells       4,244           4,334            at most 4,768
Top LVT share                 5.8%            7.0%
Partition clock pins, SS/FF   1.4/0.9 ps      1.9/1.3 ps       at most 5 ps
Flat timing, setup at SS      +15.90 ps       -12.35 ps        at least +10 ps
Flat timing, hold at FF       +5.68 ps        +5.68 ps         positive
Top standard-cell power       3.399 mW        3.536 mW         at most 3.68 mW
Full-load power, idle share   54.183 mW, 6.2% 54.316 mW, 6.4%  55.65 mW, 15%
Longest search in the bench   38,351          38,351           39,456 cycles
============================= =============== ================ ===============

The top's sign-off setup fell to +10.95 ps (``u_sched.issue_block`` to
``part_cmd_shift[14]``), within the goal. With the channels closed the
spine's rows hold 53.9% of their area in cells, against 47.6% of all rows
before, and the top added 90 more cells in its repairs.

Flat timing misses its floor on the report outputs (``rpt_tdata[2]``,
-12.35 ps at the slow corner). The port budgets count from the register
whose clock arrives nearest the mean. Sign-off times each corner in a
session of its own and takes ``u_resolve.path_product[25]`` (473 ps) at
the slow corner and ``u_resolve.delta[2]`` at the fast one. The flat
session holds both corners and takes ``u_resolve.delta[2]`` for both,
whose clock arrives at 436 ps at the slow corner, so the outputs' budget
ends 38 ps earlier than in sign-off. Reading each corner's constraints
under a timer mode of its own gave -12.37 ps, since the arrival helper
measures every corner of the session; a session for each corner was not
tried. The miss is listed in the README.

Model figures (``model/multipath_sweep.py``, ``model/edge_sweep.py`` and
``model/sidelobe_ratio.py``, seeds fixed), with the echo test alone and
with the sidelobe test:

=================================================== ========== ==========
Family                                              0897751    cdae6a1
=================================================== ========== ==========
Second run behind a copy, earlier path reported     40         40
Later path elsewhere in the class, block-0 path     25         25
Later path at the copy lag L + C, block-0 path      34         34
One clean path beyond 1,023, noise 500 (of 90)      76         78
One clean path beyond 1,023, noise 1,000 (of 90)    88         88
=================================================== ========== ==========

At noise 500 the sweep's 12 misses are the same cases as before the echo
test. ``model/sidelobe_ratio.py`` gives the largest ratio of the kept pair
to a sidelobe's power at 11.5 with noise of 500 and 66 with noise of 1,000
(320 clean paths), which set the factor of 128.

Sign-off
--------

.. code-block:: text

   P21: SIGNOFF OPEN srs_part_1228 (not signed off): 26 passed; open: power, ir, goals
   T24: PASS  mutants  2 of 2 items passed
        86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
        80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   T24: N/A   record  16 figures were written to runs/signoff.csv, not compared
   T24: SIGNOFF OPEN srs_top_1228 (not signed off): 25 passed; open: power, ir, levels, goals

============================= ==================== ========================
Check                         srs_part_1228 (P21)  srs_top_1228 (T24)
============================= ==================== ========================
Setup at SS, hold at FF       +19.2 ps, +5.2 ps    +10.95 ps, +8.95 ps
Mutants                       passed               26 of 30, 16 of 20
Checks passed                 26                   25 (record not compared)
Open (``signoff/pending``)    power, ir, goals     power, ir, levels, goals
============================= ==================== ========================

T24's draw left the same changes alive as T22's: 3, 18, 26, 30, 90, 96,
104 and 110, the resolver's three at lines 441, 537 and 876 now. Its
mutant 7, in the logarithm that feeds the sidelobe test's right side, was
proved equivalent by sign-off. P19 and P20 were stopped when the resolver
changed under them, and P21 ran at a86201d.

The project's checks on G10's layouts:

=================== ==================================================== =======
Check               Result                                               Verdict
=================== ==================================================== =======
flat-timing         -12.35 ps setup at SS on ``rpt_tdata[2]``, +5.68 ps  FAIL,
                    hold at FF                                           listed
scan-shift          82 of 82 chains                                      PASS
clock-pins          1.9 ps at SS, 1.3 ps at FF                           PASS
grade-power         partition 6.855 mW, 0.00795 mW leakage; top 3.536    PASS
                    mW, 0.00896 mW leakage, at 813.8 ps
targets             9 passed; ``cells_added_part`` 4,417 and ``ir_drop``  listed
                    (no drop in the reports) listed; top 4,334 added
idle-power          6.4% of full load (3.496 of 54.316 mW)               PASS
hand-off SDC        18 of 18 within 0.5 ps                               PASS
power feed points   360 VDD and 360 VSS points alike                     PASS
pin order           the three tables equal the final DEFs                PASS
scan and spare maps rewritten from G10 (6,389 top scan flops on ``clk``,  current
                    592 spare cells, none wired)
budgets             ``doc/budgets.rst`` rewritten from G10               current
=================== ==================================================== =======

Not run for G10: a release run, the drop (the power item stays open for the
locked bench's clock), a whole top run without ``--record``, and mutant 110
in the four-state simulator.
