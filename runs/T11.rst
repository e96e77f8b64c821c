T11: the top with the leading-edge rules
========================================

Run T11 took the top to GDS with the RTL of commit d336049, which adds the
leading-edge rules (``srs_resolve``, about 1,500 flops on a clock gate of
their own), the CFAR's gap and second run, and the comb register. The
partition's netlist came out byte for byte the same as in run P10, so its
layout was not redone.

Scan chains
-----------

The first attempt stopped at the scan stitch:

.. code-block:: text

   Error: scan_stitch.tcl, 29 scan stitch: 5943 flops on clk need chains of 496, over 400

The spine's clk flops grew from 4,450 to 5,943, and 12 chains could not hold
them within 400. ``SPINE_SCAN_CHAINS`` went to 16 (82 scan ports in all),
which gives 15 chains of 372 flops and one of 363.

Setup on the report queue's input
---------------------------------

The layout then closed in the router's estimate (+0.97 ps) but missed in
sign-off at SS:

.. code-block:: text

   fail setup/func/SS: -0.006147 ns (at least 0), rpt_tready to u_spine.u_report.entry[1][73]$_DFFE_PP_/D;
        24 of 13547 endpoints miss, by 0.05646 ns in all

``rpt_tready``'s 480 ps input delay counts from the register at the mean
clock arrival, which the added gated registers pulled later (486 ps at SS
against 477 ps in T9), while the report queue's leaves sat about 60 ps
before that register's late arrival. Every register of the queue that the
port reaches lay within 20 ps of failing. The queue's own outputs had room:
+110 ps at the report ports and +395 ps from the entries.

============================================= ========== ========== ==========
Layout                                        Flow (ps)  Setup (ps) Hold (ps)
============================================= ========== ========== ==========
a: new RTL, 12 chains (stopped at scan)        -          -          -
b: 16 chains                                   +0.97      -6.15      +12.7
c: repair with a 15 ps setup margin           -0.4       -5.46      +12.8
d: tree wires priced on M5 again              (same tree as c, byte for byte)
e: queue clocked behind BUFx4 buffers          +2.21      +2.12      +12.0
f: queue clocked behind BUFx12f buffers        +5.2       +22.5      +10.9
============================================= ========== ========== ==========

The margin alone did not help, and layout d showed that the tree step
writes the same tree whatever layer the clock wires are priced on, so the
M7 pricing that run K1 proposed was taken back. Layout e passed setup but
put the report ports 57 ps from the mean arrival (limit 45.2 ps). Layout f
delays each of the queue's 29 leaf nets by one BUFx12f and passed both.

Whole sign-off
--------------

The whole run on layout f passed every check but two:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       srs_part: no run of its own has judged this GDS
   SIGNOFF FAIL srs_top (not signed off): 27 passed; failed: mutants, levels

The partition's GDS had been written again by the merge step since run
P10, so run P11 signed the partition off again (SIGNOFF PASS, the same
layout). The new draw of mutants left survivor 1 (the CFAR's third run of
crossing lags taken as a new edge), which a case with three runs shows; the
bench run ``late`` gained the case ``two_paths`` for it (run T12).

================================== ============ ============
Figure                             T9           T11
================================== ============ ============
Setup, slow corner                 +17.21 ps    +22.51 ps
Hold, fast corner                  +14.74 ps    +10.94 ps
Top netlist cells (synthesis)      16,901       27,579
Clock skew (spine registers)       23.1 ps      53.4 ps
Port skew, report ports            12.0 ps      41.6 ps
Search of the last symbol          28,011       32,144 to 36,272 cycles
================================== ============ ============

The skew figure now includes the queue's deliberate delay; the limited
figure is the port skew, 41.6 ps of 45.2 ps.
