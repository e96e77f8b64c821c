G3: the grade without SLVT, and the outline that moved
======================================================

Commit 2fdd9df's flow (SLVT left out, the test controls' trees repaired
behind the clock tree, the fill taking only the fillers of the flavours
read) on the main build, 8 threads: the partition through its views and
GDS, then the top. Figures are the stages' own.

================================== ========= =========
Stage                              Partition Top
================================== ========= =========
Setup after the tree's repair      +36.26    
Setup, final (flow)                +15.01    +18.04
Hold at FF, final                  +6.24     +10.15
Test tree buffers held             292       
LVT cells kept by the recovery     3,311     2,349
================================== ========= =========

The partition's whole sign-off was started with ``--record`` and stopped
after 16 minutes, once the next paragraph's miss was found, so nothing was
recorded. By then 23 checks had passed, among them slack, electrical (the
test trees' slew now within 0.32 ns), clocks, drc, lvs, routing, equiv,
rtl, bench and coverage. The power check failed only its item
``period/clk``, which ``signoff/pending`` holds (the locked bench's fixed
0.904 ns clock), and the drop check could not run: "the workload's power is
not known".

The hand-off's pin order check failed on the top: all 442 ports stood
0.864 um east of release 1.5's places. At 813.8 ps synthesis had mapped the
partition with 3,570.3 um2 of scan-netlist cells, 83 um2 (2.4%) more than
release 1.5's 3,487, so the floorplan, which sizes the partition for a 53%
starting utilization, made it 100.764 um wide instead of 99.900, and the
top's die grew to 237.492 by 354.24 um, moving the ports that are centred
on the spine. In release 1.5's outline the same netlist would start at
54.2%. The partition is therefore synthesized at release 1.5's 904.2 ps
again (``constraints/srs_part_synth.sdc``, commit fde8f20), which gives
release 1.5's netlist, and the layout's repairs make the 813.8 ps, as they
made up G1's 230 ps placed miss.
