G1: the folded RTL at 813.8 ps with the flow as it stood
========================================================

Commit 47ca77c (release 1.5 folded into ``rtl/``, core clock 813.8 ps in
the func and mbist constraints), with the flow's settings and cell flavours
of release 1.5 (RVT and LVT, no SLVT), on 8 threads. The partition was
taken through routing and its views, since the top's floorplan reads the
routed partition's views; the top was then taken through to its final
stage. Paths were grouped with ``make path-classes`` (``scripts/path_classes.py``)
at each level's detailed placement (wires estimated from the placement,
ideal clocks, before any setup repair), after the clock tree's repair, and
at the final stage (the stage's own extraction); the flat design with the
placed top and the routed partition. Times in ps, setup at the slow corner
in operation (func); the OCV derates and uncertainty of the constraints are
in. Sign-off was not run on these layouts, but for the partition's power
check alone (below).

Synthesis
---------

============== ============ ========= ========== ===========================
Level          Cells        Registers Area (um2) Estimate of synthesis
============== ============ ========= ========== ===========================
srs_part       23,806       3,624     13,763.3   met with 1 ps to spare
srs_top        26,959       6,412     63,509.9   missed by 4 ps
============== ============ ========= ========== ===========================

At 904.2 ps the same flow synthesized 22,971 and 26,627 cells (areas
13,680.4 and 63,166.0). The flops are swapped for scan flops after the
floorplan: all 3,624 in the partition.

Partition
---------

Worst classes at detailed placement, before any setup repair:

================ =================== ==== ====== ====== ====== ======= ===== ===== ===== ======
Launch           Capture             Miss Listed Slack  Levels Arrival Clk-Q Cells Wires SL/L/R
================ =================== ==== ====== ====== ====== ======= ===== ===== ===== ======
u_accum          u_accum.u_power     19   174    -230.8 14     961.7   74.3  870.8 16.6  0/3/11
u_fft.u_bfly     u_fft.u_bfly        14   499    -213.6 14     970.4   90.3  864.8 15.3  0/14/0
u_fft.u_seq      u_fft               22   74     -59.6  13     817.0   60.4  728.4 28.3  0/5/8
u_accum          u_accum             2    389    -9.0   13     762.3   160.4 571.7 30.2  0/13/0
u_fft            u_fft               2    74     -0.9   11     745.8   85.1  622.7 38.0  0/1/10
================ =================== ==== ====== ====== ====== ======= ===== ===== ===== ======

After the clock tree stage's repair (sizing, 11,433 threshold swaps to LVT,
325 cones rebuilt):

=============== =================== ===== ====== ======= ===== ===== ====== ======
Launch          Capture             Slack Levels Arrival Cells Wires Skew   SL/L/R
=============== =================== ===== ====== ======= ===== ===== ====== ======
u_fft.u_bfly    u_fft.u_bfly        22.8  13     1065.0  582.5 4.8   -51.8  0/11/2
u_fft           u_fft.u_bfly        31.2  14     1056.0  593.1 24.5  -52.9  0/11/3
u_accum.u_power u_accum.u_power     34.6  17     1076.0  605.9 1.1   -54.0  0/17/0
u_mbist         u_mbist             37.5  12     1065.0  578.0 0.5   -54.7  0/1/11
=============== =================== ===== ====== ======= ===== ===== ====== ======

Skew here is the capture clock's arrival less the launch clock's, with the
late and early derates: about 52 ps on a 270 ps tree, of which reconvergence
gives back the shared part.

Stages: setup +22.79 after the tree, +18.18 after routing, +10.00 after the
power recovery, which swapped 5,957 of 9,287 LVT cells back to RVT and keeps
10 ps. Hold +7.12 ps at the fast corner. The final partition has 27,071 kit
cells: 23,662 RVT, 3,409 LVT (12.6%), no SLVT; 551 hold buffers.

Top
---

Worst classes at detailed placement, before any setup repair:

====================== =================== ==== ====== ===== ====== ======= ===== ===== ===== ======
Launch                 Capture             Miss Listed Slack Levels Arrival Clk-Q Cells Wires SL/L/R
====================== =================== ==== ====== ===== ====== ======= ===== ===== ===== ======
u_spine.u_sched        u_spine.u_cfar      9    524    -37.1 17     781.2   72.2  652.4 56.6  0/16/1
u_spine                u_spine.u_cfar      0    35     6.9   16     740.0   55.7  619.4 64.8  0/15/1
u_spine.u_cfar         u_spine.u_cfar      0    219    27.4  16     718.2   87.3  625.1 5.7   0/16/0
u_spine.u_prof_sum     u_spine.u_prof_sum  0    82     28.6  15     735.2   141.3 577.7 16.2  0/15/0
u_spine.u_resolve      u_spine.u_resolve   0    1119   29.0  16     717.1   108.1 606.9 2.1   0/12/4
====================== =================== ==== ====== ===== ====== ======= ===== ===== ===== ======

The worst path runs from ``u_sched.occasion_cfar_scale[2]`` through ten
buffers and inverters (344 ps) that spread the scale to the CFAR's
threshold products, then eight cells of the product and compare.

After the clock tree stage's repair:

====================== =================== ===== ====== ======= ===== ===== ====== ======
Launch                 Capture             Slack Levels Arrival Cells Wires Skew   SL/L/R
====================== =================== ===== ====== ======= ===== ===== ====== ======
u_spine.u_sched        u_spine.u_resolve   12.3  22     1310.0  648.1 19.8  -80.9  0/21/1
port rpt_tready        u_spine.u_report    12.6  5      1256.0  157.0 8.0   -74.3  0/4/1
u_spine.u_resolve      u_spine.u_resolve   18.5  19     1311.0  650.9 0.5   -80.2  0/17/2
partition pins         port scan_out       18.8  7      1205.0  126.0 58.0  -235.9 0/7/0
u_spine.u_sched        u_spine.u_cfar      41.6  17     1256.0  592.6 4.3   -78.7  0/17/0
====================== =================== ===== ====== ======= ===== ===== ====== ======

Stages: setup +8.42 after the tree (the stage's own report), +16.09 at
routing before extraction, +8.13 on the extracted routed top, which the
repair after detailed routing (margin 15 ps) could not raise and the power
recovery (margin 18 ps) left as it was. At the final stage 25 classes stand
between +8.1 and +9.6 ps: the repair evened them out. The worst two kinds:

- ``rpt_tready`` to the report output registers (+8.1): the input's 480 ps
  budget leaves 334 ps of the period; the path has an input buffer, an OR,
  two inverters and an AO22 (135 ps), and a hold buffer (31 ps) that the
  hold repair put on the same net.
- ``u_sched.occasion_cfar_scale`` to ``u_resolve.detect_noise`` (+8.2): 22
  levels through the scale's fan-out, again behind a hold buffer (41 ps) at
  the register's output.

The clock's late and early derates cost about 80 ps of skew on the top's
500 to 600 ps tree, of which reconvergence gives back 47 to 56 ps. The final
top has 31,627 kit cells: 29,838 RVT, 1,789 LVT (5.7%), no SLVT; 956 hold
buffers. Hold +10.08 ps at the fast corner.

Flat
----

The placed top (ideal clocks, placement wires) with the routed partition's
netlist and extraction: func setup -37.13 ps (the top's CFAR class), hold
-0.78 ps at the fast corner (``u_ring_node.beat[35]``, a scan input before
the tree); across a partition edge setup +39.8 and hold +45.97 ps. Each
partition class stands at +15.7 ps or more with ideal clocks.

Power of the partition
----------------------

``signoff run signoff/srs_part_1228.toml --only power`` on the final
partition: standard cells 6.21 mW (internal 3.92, switching 2.28, leakage
0.0077), on the locked bench's workload, whose clock runs at 0.904 ns. The
check failed its item ``period/clk``: the workload runs ``clk`` at 0.904 ns
and the mode signs off at 0.8138 ns. The locked bench generates ``clk`` at a
fixed 0.904 ns and stops any run asked for another period, so no run of it
can give this grade's activity. Release 1.5's figure was 6.048 mW at the
same activity.

Leakage by flavour
------------------

``scripts/vt_leakage.py`` on the final netlists, at TT, each cell's leakage
the mean over its Liberty states:

============ ============= ========= ========= ========== ===============
Level        As it stands  All RVT   All LVT   All SLVT   5% SLVT planned
============ ============= ========= ========= ========== ===============
srs_part     0.00957 mW    0.00443   0.04268   0.43258    0.03072 mW
srs_top      0.00832 mW    0.00552   0.05332   0.54052    0.03493 mW
============ ============= ========= ========= ========== ===============

On release 1.5's final netlists (run R8) the same script gives 0.00808 and
0.00702 mW, where sign-off measured 0.0064 and 0.0068 mW with the
workload's activity; on this partition sign-off's power run gives 0.0077
against 0.00957. The script reads high by up to a quarter.
