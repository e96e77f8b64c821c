R6: release 1.4, make signoff from a clean checkout with the release bars
=========================================================================

Run R6 is ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` in a
fresh clone of commit 6198b8a, with an empty build folder, on 15 cores
(88 minutes, exit 0). It synthesized and laid out both levels to
GDS and views, extracted their final parasitics, gathered the hand-off
views, signed off the partition and then the top with the release bars,
checked the power feed points, ran the project's own checks, timed the
hand-off constraints against the project's, checked the budgets table and
printed the SHA-256 of the final layouts. CI ran on the same commit beside
it (CI on a clean clone with an empty HOME: 17 passed, 0 failed, 1,080 s).

.. code-block:: text

   route: closed on draw 0
   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power sources: PASS: [power] sources in signoff/srs_top.toml equal build/srs_top/power_sources.toml, VDD 360, VSS 360
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing 13 passed, 0 failed; scan shift 82 passed, 0 failed
   targets 9 passed, 1 listed misses, 0 failed; idle power 2 passed, 0 failed
   PASS  clock pins at SS spread over 2.2 ps, at most 5 ps
   PASS  clock pins at FF spread over 1.7 ps, at most 5 ps
   checks passed
   hand-off constraints 18 passed, 0 failed (tolerance 0.5 ps)
   budgets: PASS, doc/budgets.rst is current

Both levels passed sign-off with the release bars, their record checks
passed against runs P13 and T16, and every own check passed; make exited 0.
The one listed miss of the targets is the partition's layout-added cells
(3,359 against 2,616, ``signoff/pending``).

SHA-256 of the final layouts:

======================  ================================================================
File                    SHA-256
======================  ================================================================
``srs_part/final`` DEF  569cbbf4e81019cac8f18caad8dfae94d8c767b0a1dfc378de23f1df04888539
``srs_part/final`` GDS  cc4f499c2d32ee075ff084c5a7d3fd9b2e6435a24f499aef41834ba8fa533652
``srs_top/final`` DEF   d910225e1978a6d589235d7d2f0761c1aa81a04697252929eee07350342136ff
``srs_top/final`` GDS   163eedefdf27d343346f24755ca9c8b991291f1bf8f697843427db1f17d1a07c
======================  ================================================================

They equal those of runs P13 and T16 in the main build folder, byte for byte.

Before and after
----------------

Release 1.3 is run R5 (commit 1cf6a8a), release 1.4 this run
(``scripts/release_compare.py`` on both runs' sign-off reports and final
DEFs):

   ==================  ============  ============  ======  ===========  ===========  =======
   Figure              srs_part 1.3  srs_part 1.4  change  srs_top 1.3  srs_top 1.4  change
   ==================  ============  ============  ======  ===========  ===========  =======
   power_mw            70.9          70.9          +0.0%   299.3        299.2        -0.0%
   macro_power_mw      64.9          64.9          -0.0%   296.1        296.1        +0.0%
   cell_power_mw       6.0476        6.0483        +0.0%   3.2056       3.1513       -1.7%
   leakage_power_mw    1.8109        1.8110        +0.0%   0.2644       0.2646       +0.1%
   cell_leakage_mw     0.0063        0.0064        +2.0%   0.0066       0.0068       +2.2%
   clock_power_mw      1.4579        1.4775        +1.3%   1.3315       1.3282       -0.3%
   internal_power_mw   6.8206        6.8282        +0.1%   2.3661       2.3077       -2.5%
   switching_power_mw  2.3126        2.3053        -0.3%   0.8709       0.8749       +0.5%
   rvt_cells           24,416        24,109        -1.3%   30,393       29,749       -2.1%
   lvt_cells           2,343         2,479         +5.8%   1,236        1,371        +10.9%
   slvt_cells          0             0                     0            0
   lvt_share_pct       8.7559        9.3238        +6.5%   3.9078       4.4055       +12.7%
   spare_cells         272           272           +0.0%   320          320          +0.0%
   cells_added         3,530         3,359         -4.8%   4,648        4,179        -10.1%
   setup_slack_ns      0.0129        0.0145        +12.4%  0.0039       0.0157       +301.7%
   hold_slack_ns       0.0036        0.0060        +65.7%  0.0098       0.0068       -30.4%
   clock_skew_ns       0.0330        0.0275        -16.8%  0.0247       0.0182       -26.6%
   port_skew_ns        0.0171        0.0120        -29.8%  0.0107       0.0114       +7.3%
   clock_latency_ns    0.3097        0.2953        -4.7%   0.5158       0.4863       -5.7%
   die_area_um2        17,262.7      17,262.7      +0.0%   83,517.0     83,517.0     +0.0%
   cell_area_um2       3,870.8       3,849.6       -0.5%   4,778.3      4,734.5      -0.9%
   wire_length_um      305,082.8     304,517.7     -0.2%   320,050.4    318,621.0    -0.4%
   vias                337,580       334,305       -1.0%   316,060      315,212      -0.3%
   ir_drop_pct         0.5174        0.5174        +0.0%   1.4264       1.4277       +0.1%
   synth_cells         22,957        22,957        +0.0%   26,661       26,621       -0.2%
   placed_cells        26,759        26,588        -0.6%   31,629       31,120       -1.6%
   ==================  ============  ============  ======  ===========  ===========  =======

The spread of the partition clock pins fell from 7.7 ps (SS) and 6.4 ps
(FF) to 2.2 ps and 1.7 ps; the farthest SRAM read register from 27.9 um to 12.8 um in
the partition (bank select registers now measured too; 12.5 um at the
top); flat timing from +3.87 ps setup and +5.73 ps hold to +11.00 ps and +6.01 ps; the
die's full-load standard-cell power from 47.842 mW to 47.700 mW, idle
6.6%. Cells by stage and cause are in ``runs/P13.rst`` (the partition,
3,359 added besides the spares, against 3,530); the top adds 4,179 (4,648).
