R8: release 1.5, make signoff ECO=1 from a clean checkout with the release bars
===============================================================================

Run R8 is ``make signoff ECO=1 SIGNOFF_FLAGS=--release TOOL_THREADS=8`` in a
fresh clone of commit 0eaa340, with an empty build folder, on 15 cores (119
minutes, exit 0). It synthesized and laid out the partition and release
1.4's top to GDS and views, applied the release 1.5 ECO (patched sources,
spare wiring check, edit, route, finish, parasitics, GDS and views),
gathered the hand-off views from the ECO's top, signed off ``srs_part``,
``srs_top`` and ``srs_top_eco`` with the release bars, checked the power
feed points, the ECO's clock-sink exceptions and its masks, ran the
project's own checks on the ECO's top, timed the hand-off constraints
against the project's, checked the budgets table and printed the SHA-256 of
the final layouts. CI on a clean clone with an empty HOME passed 18 of 18
steps at commit 7077643 (the same sources and flow; 1,692 s on a machine
loaded with the first attempt's run).

.. code-block:: text

   route: closed on the first draw
   spare map: PASS, doc/spare_cells.tsv is current
   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   power sources: PASS: [power] sources in signoff/srs_top_eco.toml equal build/srs_top/power_sources.toml, VDD 360, VSS 360
   SIGNOFF PASS srs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   eco except: PASS, the 3 spare flops that become clock sinks are excepted
   mask diff: layers changed: M1, M2, V1, V2, M3, V3, M4, V4, M5
   mask diff: PASS, 9 layers changed, none of the 8 held
   flat timing 13 passed, 0 failed (setup +11.00 ps slow, hold +6.01 ps fast)
   scan shift 82 passed, 0 failed
   targets 9 passed, 1 listed misses, 0 failed
   idle power 2 passed, 0 failed (idle 3.128 mW, 6.6% of full load)
   PASS  clock pins at SS spread over 2.2 ps, at most 5 ps
   PASS  clock pins at FF spread over 1.7 ps, at most 5 ps
   checks passed
   hand-off constraints 18 passed, 0 failed (tolerance 0.5 ps)
   budgets: PASS, doc/budgets.rst is current

All three configurations passed sign-off with the release bars, their
record checks passed (``srs_top_eco`` against run E2), and every own check
passed; make exited 0. The one listed miss of the targets is the partition's
layout-added cells (3,359 against 2,616, ``signoff/pending``).

SHA-256 of the final layouts:

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
``srs_part/final`` DEF      569cbbf4e81019cac8f18caad8dfae94d8c767b0a1dfc378de23f1df04888539
``srs_part/final`` GDS      cc4f499c2d32ee075ff084c5a7d3fd9b2e6435a24f499aef41834ba8fa533652
``srs_top/final`` DEF       d910225e1978a6d589235d7d2f0761c1aa81a04697252929eee07350342136ff
``srs_top/final`` GDS       163eedefdf27d343346f24755ca9c8b991291f1bf8f697843427db1f17d1a07c
``srs_top_eco/final`` DEF   46268c1904d2c110d9469e0ed9ca2c451525c15913eb8eb3a981f56113a87814
``srs_top_eco/final`` GDS   ed725f72d05b9654fc91d0aa180c0197bbaa9165c2a7e67489bdfd46561cfa79
==========================  ================================================================

The partition's and release 1.4's top files equal run R6's byte for byte,
which shows that the ECO started from release 1.4. The ECO's DEF equals the
main build's of run E2.

Spares and masks
----------------

The ECO wired 16 spare cells of the spine's groups 05, 21 and 22 and
rerouted 34 nets (``runs/E2.rst`` lists the cells, their places and the
nets' spans). The masks to re-order are M1 to M5 and V1 to V4; V5 to M9 and
every base layer are release 1.4's.

Before and after
----------------

Release 1.4 is run R6 (commit 6198b8a), release 1.5 this run, with the
ECO's top as 1.5's top (``scripts/release_compare.py`` on both runs' sign-off
reports and final DEFs). The partition is the same; ``synth_cells`` of the
top counts the patched RTL's synthesis, which the ECO's layout does not use,
so ``cells_added`` falls by the difference.

   ==================  ============  ============  ======  ===========  ===========  ======
   Figure              srs_part 1.4  srs_part 1.5  change  srs_top 1.4  srs_top 1.5  change
   ==================  ============  ============  ======  ===========  ===========  ======
   power_mw            70.9          70.9          +0.0%   299.2        299.2        +0.0%
   macro_power_mw      64.9          64.9          +0.0%   296.1        296.1        +0.0%
   cell_power_mw       6.0483        6.0483        +0.0%   3.1513       3.1545       +0.1%
   leakage_power_mw    1.8110        1.8110        +0.0%   0.2646       0.2646       -0.0%
   cell_leakage_mw     0.0064        0.0064        +0.0%   0.0068       0.0068       -0.0%
   clock_power_mw      1.4775        1.4775        +0.0%   1.3282       1.3291       +0.1%
   internal_power_mw   6.8282        6.8282        +0.0%   2.3077       2.3093       +0.1%
   switching_power_mw  2.3053        2.3053        +0.0%   0.8749       0.8765       +0.2%
   rvt_cells           24,109        24,109        +0.0%   29,749       29,749       +0.0%
   lvt_cells           2,479         2,479         +0.0%   1,371        1,371        +0.0%
   slvt_cells          0             0                     0            0
   lvt_share_pct       9.3238        9.3238        +0.0%   4.4055       4.4055       +0.0%
   spare_cells         272           272           +0.0%   320          320          +0.0%
   cells_added         3,359         3,359         +0.0%   4,179        4,011        -4.0%
   setup_slack_ns      0.0145        0.0145        +0.0%   0.0157       0.0156       -0.7%
   hold_slack_ns       0.0060        0.0060        +0.0%   0.0068       0.0069       +0.8%
   clock_skew_ns       0.0275        0.0275        +0.0%   0.0182       0.0182       +0.0%
   port_skew_ns        0.0120        0.0120        +0.0%   0.0114       0.0114       -0.1%
   clock_latency_ns    0.2953        0.2953        +0.0%   0.4863       0.4863       +0.0%
   die_area_um2        17,262.7      17,262.7      +0.0%   83,517.0     83,517.0     +0.0%
   cell_area_um2       3,849.6       3,849.6       +0.0%   4,734.5      4,734.5      +0.0%
   wire_length_um      304,517.7     304,517.7     +0.0%   318,621.0    319,042.6    +0.1%
   vias                334,305       334,305       +0.0%   315,212      315,465      +0.1%
   ir_drop_pct         0.5174        0.5174        +0.0%   1.4277       1.4277       +0.0%
   synth_cells         22,957        22,957        +0.0%   26,621       26,789       +0.6%
   placed_cells        26,588        26,588        +0.0%   31,120       31,120       +0.0%
   ==================  ============  ============  ======  ===========  ===========  ======

First attempt
-------------

Run R7 started the same command at commit 7d007fd. The main build's own
checks of the ECO's top, run beside it, found ``doc/budgets.rst`` written
from release 1.4's top: the ECO moves the flat slack of ``rst_n``,
``cmd_*`` and a few other partition inputs by 0.1 to 1.0 ps, so the budgets
check would have failed at the end. R7 was stopped after its partition and
top sign-offs had passed, the table was written from the ECO's top (commit
0eaa340), and R8 ran again from scratch.
