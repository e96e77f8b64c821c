G4 to G6, P14 and T17: the grade in release 1.5's floorplan
==========================================================

G4 rebuilt both levels with the partition synthesized at release 1.5's
904.2 ps (commit fde8f20), 8 threads. Synthesis gave release 1.5's
partition netlist (22,957 cells in sign-off's count), the floorplan made the
partition 99.900 by 172.8 um at 52.93% starting utilization, and the top's
die came out 235.764 by 354.24 um, with every one of its 442 ports and the
partition's 218 pins where release 1.5 has them (``make pin-order-check``).
The layout's repairs made up the synthesis's slower paths: the partition
stood at +34.9 ps after the tree's repair and +15.0 ps at the end (flow).

G5 and G6 rebuilt the top from its clock tree only, the partition as in G4,
for the partitions' clock pins (below). The layouts of record are G4's
partition and G6's top.

============================ ========= ========= ========= =========
Figure (ps)                  Partition Top G4    Top G5    Top G6
============================ ========= ========= ========= =========
Setup, final (flow)          +15.03    +18.01    +18.01    +18.02
Hold at FF, final (flow)     +6.24     +10.11    +10.11    +10.11
Clock pins, spread at SS               7.7       7.5       7.0
Clock pins, spread at FF               5.8       5.5       5.2
============================ ========= ========= ========= =========

Clock pins. The check found the south partitions' clock pins 7.7 ps after
the north ones at SS, where release 1.5 had 2.2 ps. The router had taken the
south trunk of the partitions' clock H 6 um along M5. G5 held both trunks to
M6 and M7 at one length (``tools/trunk_hooks.tcl``): they came out at 103.8
and 104.7 um, all on M6 and M7, and the spread stayed at 7.5 ps. The south
trunk carries 17.1 fF of wire against the north's 12.8 fF, and its buffer
sees a 53 ps input slew against 41 ps. G6 gave the trunks triple spacing on
M6 and M7: 16.5 against 12.8 fF, 7.0 ps at SS and 5.2 ps at FF. The target
of 5 ps is missed, listed in ``signoff/pending`` with both attempts. What
adds the south trunk's capacitance was not found.

Sign-off, whole with ``--record``: P14 on G4's partition, T17 on G6's top.

============================= ==================== ====================
Check                         srs_part_1228 (P14)  srs_top_1228 (T17)
============================= ==================== ====================
Verdict                       OPEN, 25 passed      OPEN, 25 passed    
Setup at SS, hold at FF       +19.2 ps, +5.2 ps    +11.8 ps, +8.6 ps  
Open (``signoff/pending``)    power, ir, goals     power, ir, levels, goals
============================= ==================== ====================

The power item fails only ``period/clk``: the locked bench runs ``clk`` at
0.904 ns. The drop analysis then cannot run ("the workload's power is not
known"), and the goals on power and leakage find no figure.

The project's checks on G4's partition and G6's top:

=================== ==================================================== ======
Check               Result                                               Verdict
=================== ==================================================== ======
flat-timing         setup at SS -34.1 ps on the report outputs           FAIL
                    (``rpt_tdata[12]``), +13.4 ps across a partition's
                    edge, +16.3 ps inside; hold +5.7 ps at FF
scan-shift          82 of 82 chains                                      PASS
targets             9 passed; ``cells_added_part`` 4,417 (listed);       FAIL
                    ``ir_drop`` cannot run (no drop in the reports)
idle-power          idle 6.4% of full load (3.487 of 54.309 mW)          PASS
grade-power         partition 6.855 mW, 0.0080 mW leakage; top 3.520     PASS
                    mW, 0.0082 mW leakage, at 813.8 ps
clock-pins          7.0 ps at SS, 5.2 ps at FF                           FAIL
hand-off SDC        18 of 18 within 0.5 ps                               PASS
budgets             ``doc/budgets.rst`` current                          PASS
power feed points   360 VDD and 360 VSS points alike                     PASS
pin order           all three tables equal the final DEFs                PASS
spare map           current, 592 spare cells, none wired                 PASS
=================== ==================================================== ======

The flat timing's miss is on the ports alone. The top's sign-off times the
same path at +12.4 ps. In the flat session the layout tool's own answer to
the constraints' mean-arrival helper picks the reference register with the
partitions flattened (``u_sample_in.beat_data[44]``), and the reference's
clock path takes the early derate, where sign-off's report takes the late
delays at its own choice (``u_ref_store.countdown[11]``). Leaving the macros
and the partitions out of the helper's registers moved the flat reference
off a macro's clock pin and left the figure at -34 ps. The check stays
failed and listed.

The grade-power check fails as it should on a missing file and with a
1 mW goal. The targets check's ``slvt_plan`` item fails as it should with
the ceiling set to 0 on a copy of the partition's netlist with one inverter
made SLVT.
