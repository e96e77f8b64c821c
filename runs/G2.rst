G2 and G2a: SLVT against the hold repair's setup margin
=======================================================

Both runs take the folded RTL at 813.8 ps through the whole flow of both
levels on the plan's first changes: the hold repair keeps the stage's setup
margin (``tools/repair_hooks.tcl``), and the partition's repairs and
recovery keep 15 ps of setup instead of 10. G2 (commit a398066, then
413c39d for the SLVT fillers) also loads the kit's SLVT views into every
layout step, so that the repairs may swap cells to SLVT and the recovery
swaps them back where slack allows. G2a is the same commit with the SLVT
views left out, RVT and LVT only, built in a build folder of its own on 4
threads, as the design review's row H3 asked. Times in ps, setup at the
slow corner in operation; the partition rows are the stages' own reports.

========================================== ========= ========= =========
Stage                                      G1        G2        G2a
========================================== ========= ========= =========
Partition, after the tree's repair         +22.79    +30.46    +32.82
Partition, after routing (before recovery) +18.18    +53.55    +25.62
Partition, final (flow)                    +10.00    +15.02    +15.01
Partition, hold at FF, final               +7.12     +6.54     +7.32
Top, after the tree's repair               +8.42     -5.29     -13.78
Top, after routing                         +16.09    +16.68    +31.19
Top, final (flow)                          +8.13     +14.26    +18.01
Top, hold at FF, final                     +10.08    +10.20    +10.05
Partition cells SLVT / LVT                 0 / 3,409 362 / 4,198 0 / 3,536
Top cells SLVT / LVT                       0 / 1,789 143 / 2,400 0 / 1,891
Leakage by ``scripts/vt_leakage.py``, part 0.00957   0.01572   0.00983
Leakage by ``scripts/vt_leakage.py``, top  0.00832   0.01106   0.00832
========================================== ========= ========= =========

The recovery of G2 first swapped 2,525 of the partition's 2,874 SLVT cells
and 2,462 of the top's 2,602 back to LVT, then LVT to RVT. SLVT bought
nothing that the margins kept: the top ended 3.7 ps worse with it than
without, within the spread of one draw of the tree and the repairs, and at
1.6 and 1.3 times the leakage. The hold repair that keeps the setup margin
is what closed the top: G1's two worst top paths carried hold buffers of 31
and 41 ps at shared drivers, and neither run puts a hold cell where it takes
a path below 15 ps.

Sign-off's timing checks on G2a (``--only slack,clocks,electrical``, each
level in its own folder): partition setup +19.5 ps and hold +6.2 ps, top
setup +17.3 ps and hold +9.0 ps, the clock checks passing at both levels.
The partition's electrical check failed: ``test_mode`` reached ten clock
gates' ``SE`` pins at up to 0.544 ns at SS against the 0.32 ns limit. The
tree step had moved those gates next to their registers, up to 104 um from
the buffer that reached them at placement (``u_accum.g_held.u_held_gate``
from y = 138.0 to 34.0 um), and the test trees are held as placed. The flow
now repairs the test trees again behind the tree (commit 9e5767c).

Following the plan, SLVT is left out of the layout (commit e46215e). The
targets check keeps the plan's 5% ceiling and the mission's 28%.
