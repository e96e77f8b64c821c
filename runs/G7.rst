G7, P15, T18 and T19: release 1.6 with the ring, reset-check and leading-edge mends
===================================================================================

G7 rebuilt both levels from a clean build folder, 8 threads for the
partition and 4 for the top, after three mends: the ring node opens a core
transfer on the request, the FFT's reference check allows for a core reset
in flight, and the spine's resolver applies the mended copy rule. The top's
functional and BIST constraints give the scan ports 81 ps. Only the spine
changed in the netlists. The partition's netlist and layout came out as run
G4's (22,957 cells in sign-off's count, flow setup +15.03 ps and hold
+6.36 ps at FF), and the top was synthesized and laid out again from its
new netlist.

============================== ============ ============ ============
Figure                         G4/G6        G7           Goal
============================== ============ ============ ============
Top, synthesis cells           26,871       26,381
Top, flow setup after routing  +18.02 ps    +18.0 ps
Top, flow hold at FF           +10.11 ps    +10.1 ps
Top, layout-added cells        4,252        4,620        at most 4,768
Partition clock pins, SS/FF    7.0/5.2 ps   1.4/1.0 ps   at most 5 ps
Flat timing, setup at SS       -34.1 ps     +4.9 ps      at least +10 ps
Top standard-cell power        3.520 mW     3.633 mW     at most 3.68 mW
Full-load power, idle share    54.309, 6.4% 54.420, 6.6% 55.65 mW, 15%
============================== ============ ============ ============

The top's netlist has 490 fewer cells in sign-off's count and 140 more
registers: the resolver no longer holds the 40-by-8 multiply of the
detection condition, and it carries each member's value through its judging
pipeline. Its copy pass adds one profile read where the
copy rule applies, and a moved candidate one more, so the longest search in
the bench is 38,339 cycles (six reads, limit 39,456).

The partitions' clock pins, 7.0 ps apart at SS in G6, came out 1.4 ps apart
in G7, and the row for them left ``signoff/pending``. G5 and G6 had rebuilt
the top from its clock tree on G4's placement. G7 placed the new netlist
from scratch, and what set the south trunk's extra 3.7 fF in G6 was not
found.

Flat timing misses its goal on the report output ``rpt_tvalid`` by 5.1 ps,
where the top's sign-off gives every path at least +15.7 ps. The port
budgets in the flat session still count from the reference register that
the layout tool's own mean-arrival helper picks (run G6). Paths across a
partition's edge keep +25.4 ps and those inside a partition +16.3 ps.

Sign-off
--------

P15 is ``signoff run signoff/srs_part_1228.toml --record`` on G7's partition
and T18 the same for the top. T19 repeats the top's whole run, without
``--record``, once the mutation check's miss was listed in
``signoff/pending``. It gave the same figures, and its record check passed
against T18.

.. code-block:: text

   SIGNOFF OPEN srs_part_1228 (not signed off): 25 passed; open: power, ir, goals
   FAIL  mutants      1 of 2 items passed, 1144 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 10 (all): rtl/srs_resolve.sv:701: 'state == COPY_PASS && in_valid' stuck at 1 ...
   SIGNOFF FAIL srs_top_1228 (not signed off): 24 passed; failed: mutants; open: power, ir, levels, goals
   T19:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN srs_top_1228 (not signed off): 25 passed; open: mutants, power, ir, levels, goals

============================= ==================== ========================
Check                         srs_part_1228 (P15)  srs_top_1228 (T18, T19)
============================= ==================== ========================
Verdict                       OPEN, 25 passed      OPEN, 25 passed (T19)
Setup at SS, hold at FF       +19.2 ps, +5.2 ps    +15.7 ps, +9.2 ps
Mutants                       passed               25 of 30 (bar 26)
Open (``signoff/pending``)    power, ir, goals     mutants, power, ir,
                                                   levels, goals
============================= ==================== ========================

Mutant 10 of the top's draw lands in the resolver's new copy pass: with the
pass's condition stuck at 1, the set flags of the copy rule feed the
multiplier in every cycle. After the pass a set's counter stops one lag past
the profile, and where that lag belongs to a set (a reported lag of 1,008
with every subcarrier, or its phase 112 with comb 8), the resolver waits
for the multiplier forever and sends no report. That reading was wrong.
A top-level bench (``tests/mutants/top/tb_edge.sv``) played a single path
at delay 1,008 and a comb-8 path reported at lag 240, and the mutant
passed both. DRAIN looks at the selects of the last three lags only, and the
extra selects fall in cycles without a lag, where the profile sum drives
zero, so they add nothing to a sum and never replace a strongest lag.
``tests/mutants/top/prove_copy_select.sh`` proves both resolvers equal at
every output by induction, given that zero (proved on ``srs_prof_sum``) and
no lag in CHOOSE, LOCATE and COPY_REQUEST (read from the design, not
proved). PDR on the whole miter was undecided after 28 minutes. The top's
mutation check stays listed.

The project's checks on G7's layouts:

=================== ==================================================== =======
Check               Result                                               Verdict
=================== ==================================================== =======
scan-shift          82 of 82 chains                                      PASS
clock-pins          1.4 ps at SS, 1.0 ps at FF                           PASS
flat-timing         +4.9 ps on ``rpt_tvalid``; hold +5.7 ps at FF         FAIL
targets             9 passed; ``cells_added_part`` 4,417 and ``ir_drop``  listed
                    (no drop in the reports) listed
grade-power         partition 6.855 mW, 0.00795 mW leakage; top 3.633    PASS
                    mW, 0.00720 mW leakage, at 813.8 ps
idle-power          6.6% of full load (3.596 of 54.420 mW)               PASS
hand-off SDC        18 of 18 within 0.5 ps                               PASS
power feed points   360 VDD and 360 VSS points alike                     PASS
pin order           the three tables equal the final DEFs                PASS
scan and spare maps rewritten from G7 (6,546 top scan flops, 592 spare    current
                    cells, none wired)
budgets             ``doc/budgets.rst`` rewritten from G7                PASS
=================== ==================================================== =======
