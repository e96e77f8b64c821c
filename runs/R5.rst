R5: release 1.3, make signoff from a clean checkout with the release bars
=========================================================================

Run R5 is ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` in a
fresh clone of commit 1cf6a8a, with an empty build folder, on 15 cores
(84 minutes, exit 2). It synthesized and laid out both levels to GDS and views,
gathered the hand-off views, signed off the partition and then the top,
both with the release bars, checked the power feed points, ran the
project's own checks, timed the hand-off constraints against the project's,
checked the budgets table, and printed the SHA-256 of the final layouts.
CI ran on the same commit beside it (CI on a clean clone with an empty HOME: 16 passed, 0 failed, 1,045 s).

.. code-block:: text

   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power sources: PASS: [power] sources in signoff/srs_top.toml equal build/srs_top/power_sources.toml, VDD 360, VSS 360
   SIGNOFF PASS srs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing 13 passed, 0 failed; scan shift 82 passed, 0 failed
   targets 8 passed, 4 listed misses, 0 failed; idle power 2 passed, 0 failed
   FAIL  clock pins at SS spread over 7.7 ps, more than 5 ps
   FAIL  clock pins at FF spread over 6.4 ps, more than 5 ps
   hand-off constraints 18 passed, 0 failed (tolerance 0.5 ps)
   budgets: FAIL, doc/budgets.rst differs from what scripts/budgets.py writes now

SHA-256 of the final layouts, equal to those of runs P12 and T14 in the
main build folder:

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
``srs_part/final`` DEF      f77a7c4a29148651d1e8002b18d78e09e9ea46b4a6ec50a387d94abfa62446c5
``srs_part/final`` GDS      1518144fa6ddc0928c9663948a8d352251d8fccec0c0b3159f2446d2c235272b
``srs_top/final`` DEF       13577469bf0ed495eb7ef77bbdf1354b0213470394104a910816bc3c88681e99
``srs_top/final`` GDS       749ebe95493fbceeadc768c9d650bdd0a0964f18219074ba931a03d24f962d89
=========================  ================================================================

Both levels passed sign-off with the release bars, and their record checks
passed against runs P12 and T14. Make ended with exit 2 on two own checks.
The partition clock-pin check fails: the south pair of partitions gets the
clock 7.7 ps (SS) and 6.4 ps (FF) after the north pair, on an H whose
buffers stand symmetric about the die's centre; the cause was not traced,
and the row ``checks:clock_pins`` in ``signoff/pending`` lists it. The
budgets check failed because ``doc/budgets.rst`` had been written in run
T14 before the top's sign-off wrote its parasitics, from an earlier top's
SPEF (the same mistake put wrong flat-timing and clock-pin figures into
T14's own checks, which its record now says). The table was written again
from this run's build after it ended and now passes ``make budgets-check``;
no whole release run has been made with it.

Before and after
----------------

Release 1.2 is run R4 (the partition, and the ECO's top for the top); 1.3 is
this run, whose figures equal P12's and T14's. ``cell_power_mw`` is
sign-off's power less the macros', ``cell_leakage_mw`` its leakage less the
macros' Liberty leakage (1.8046 and 0.2578 mW), ``cells_added`` placed
less synthesized cells less spare cells. Written by
``scripts/release_compare.py``:

   ==================  ============  ============  =======  ===========  ===========  ======
   Figure              srs_part 1.2  srs_part 1.3  change   srs_top 1.2  srs_top 1.3  change
   ==================  ============  ============  =======  ===========  ===========  ======
   power_mw            72.3          70.9          -1.8%    306.1        299.3        -2.2%
   macro_power_mw      64.9          64.9          +0.0%    301.4        296.1        -1.8%
   cell_power_mw       7.3720        6.0476        -18.0%   4.7099       3.2056       -31.9%
   leakage_power_mw    1.8152        1.8109        -0.2%    0.2722       0.2644       -2.8%
   cell_leakage_mw     0.0106        0.0063        -40.8%   0.0144       0.0066       -53.7%
   clock_power_mw      1.8486        1.4579        -21.1%   1.7496       1.3315       -23.9%
   internal_power_mw   7.9240        6.8206        -13.9%   3.5609       2.3661       -33.6%
   switching_power_mw  2.5251        2.3126        -8.4%    1.1723       0.8709       -25.7%
   rvt_cells           20,097        24,416        +21.5%   28,792       30,393       +5.6%
   lvt_cells           7,362         2,343         -68.2%   6,143        1,236        -79.9%
   slvt_cells          0             0                      0            0
   lvt_share_pct       26.8          8.7559        -67.3%   17.6         3.9078       -77.8%
   spare_cells         0             272                    0            320
   cells_added         3,489         3,530         +1.2%    7,022        4,648        -33.8%
   setup_slack_ns      0.0372        0.0129        -65.3%   0.0486       0.0039       -92.0%
   hold_slack_ns       0.0100        0.0036        -64.0%   0.0132       0.0098       -25.7%
   clock_skew_ns       0.0188        0.0330        +75.8%   0.0243       0.0247       +1.7%
   port_skew_ns        0.0084        0.0171        +104.2%  0.0179       0.0107       -40.3%
   clock_latency_ns    0.2787        0.3097        +11.1%   0.4514       0.5158       +14.3%
   die_area_um2        17,421.4      17,262.7      -0.9%    84,167.4     83,517.0     -0.8%
   cell_area_um2       3,907.3       3,870.8       -0.9%    5,149.5      4,778.3      -7.2%
   wire_length_um      291,940.9     305,082.8     +4.5%    333,190.5    320,050.4    -3.9%
   vias                336,188       337,580       +0.4%    372,305      316,060      -15.1%
   ir_drop_pct         0.5510        0.5174        -6.1%    1.4321       1.4264       -0.4%
   synth_cells         23,970        22,957        -4.2%    27,913       26,661       -4.5%
   placed_cells        27,459        26,759        -2.5%    34,935       31,629       -9.5%
   ==================  ============  ============  =======  ===========  ===========  ======

The die's full-load standard-cell power on the project's workload fell
from 56.857 to 47.842 mW (-15.9%; sequential 26.521 to 20.058, clock
12.346 to 9.700, combinational 17.990 to 18.084), and the idle window from
4.781 to 3.181 mW (8.4% to 6.6% of full load). Flat timing: +34.64 to
+3.87 ps setup at the slow corner, +10.00 to +5.73 ps hold at the fast one.
The partition clock pins spread 1.4 to 7.7 ps at SS and 1.3 to 6.4 ps at
FF: the own check fails against its 5 ps.

Cells by stage and cause
------------------------

Partition (``scripts/cell_causes.py``; release 1.2's table is in run B1):

   ================================  ==============  =============  ==============  =====  ========  =====
   cause                             5_global_place  6_scan_stitch  7_detail_place  8_cts  9_route   net
   ================================  ==============  =============  ==============  =====  ========  =====
   hold                              ..              ..             ..              +697   +43       +740
   setup buffering                   +1789           ..             ..              -35    +209 -91  +1872
   setup remap/resize                ..              ..             ..              +871   -2        +869
   design rules: slew/length/fanout  ..              ..             +52             ..     ..        +52
   port buffers                      ..              ..             +213            ..     ..        +213
   clock tree                        ..              ..             ..              +254   ..        +254
   scan stitch                       ..              +16            ..              ..     ..        +16
   spare cells                       +272            ..             ..              ..     ..        +272
   tie copies                        ..              ..             +72             ..     ..        +72
   synthesized logic                 -59             -16            ..              -465   -18       -558
   all                               +2002           +0             +337            +1322  +141      +3802
   cells after                       24959           24959          25296           26618  26759     26759
   ================================  ==============  =============  ==============  =====  ========  =====
   
   No cell added or removed at 2_floorplan, 3_pdn, 4_scan_swap, 9_recover, final.
   Masters changed in place: 4_scan_swap 3624, 5_global_place 5377, 7_detail_place 16, 8_cts 3700, 9_route 2523, 9_recover 4688.

Top:

   ================================  ==============  =============  ==============  =========  ========  =====
   cause                             5_global_place  6_scan_stitch  7_detail_place  8_cts      9_route   net
   ================================  ==============  =============  ==============  =========  ========  =====
   hold                              ..              ..             ..              +842       +160 -2   +1000
   setup buffering                   +2249           ..             ..              +512 -240  +235 -71  +2685
   setup remap/resize                ..              ..             ..              ..         +533      +533
   design rules: slew/length/fanout  ..              ..             +229            -66        -1        +162
   port buffers                      ..              ..             +357            ..         ..        +357
   clock tree                        ..              ..             ..              +392       ..        +392
   scan stitch                       ..              +18            ..              ..         ..        +18
   spare cells                       +320            ..             ..              ..         ..        +320
   tie copies                        ..              ..             +3              ..         ..        +3
   synthesized logic                 -130            -19            ..              -32        -321      -502
   all                               +2439           -1             +589            +1408      +533      +4968
   cells after                       29100           29099          29688           31096      31629     31629
   ================================  ==============  =============  ==============  =========  ========  =====
   
   No cell added or removed at 2_floorplan, 3_pdn, 4_scan_swap, 9_recover, final.
   Masters changed in place: 4_scan_swap 6403, 5_global_place 3234, 7_detail_place 110, 8_cts 3575, 9_route 1208, 9_recover 4458.

Recovery steps and what each gained
-----------------------------------

The gains below are read from the trial layouts that each step was judged
on, at global route or after routing, against the layout before the step;
the steps were not undone one by one on the release layout.

- Crosstalk cures of the layout tool off (``repair_for_limits_only``): on
  1.2's netlist the top's route stage went from +2,636 cells to +1,083,
  the 1,041 buffers of its design repair gone; setup at route +51.2 ps
  against +47.2.
- Stitch by clock gate: the top's clock-tree stage added 666 hold cells
  against 1,026 on 1.2's netlist.
- Hold repair of missed ends only, and the partition's margin of 6 ps: the
  top's hold cells 1,000 against 2,608, the partition's 740 against 792.
- Macro ties, one per 8 pins: 72 cells in place of 519 buffers. One tie for
  all 64 pins of a register file left 96 routing faults and groups of 16
  left 17.
- Clock gates: standard-cell power -18.0% (partition) and -31.9% (top),
  clock power -21% and -24%; they took 1,013 cells out of the partition's
  synthesis and 1,252 out of the spine's, and cost setup slack.
- Threshold recovery after routing: LVT cells from 7,362 to 2,343
  (partition) and 6,143 to 1,236 (top); on 1.2's routed layouts alone it
  cut the cells' leakage by 41% and 48% and the standard-cell power by under
  1%, since leakage is under 0.3% of it at the typical corner.
- Global placement without its kept repair buffers
  (``-keep_resize_below_overflow 0``) was tried on 1.2's netlists and not
  kept: repair at detailed placement and the tree put about as many cells
  back (27,564 against 27,459 in the partition).

Partition cells: the three attempts
-----------------------------------

The partition's goal of at most 2,616 added cells was missed:

1. The new flow (stitch, no crosstalk cures, ties of 64 pins) on 1.2's
   netlist: 2,659, but the route did not close at the ties.
2. With the clock gates, ties of 8 pins, missed-ends hold repair and the
   6 ps margin, before the test controls' trees were held: 3,339 (its
   sign-off failed the slew of ``test_mode`` at the clock gates).
3. The same with a skew bound of 15 ps in place of 30, to cut the scan and
   SRAM hold cells: 137 fewer hold cells, but 91 more clock buffers and more
   rebuilt logic, 279 more cells in all; not kept.

The release has 3,530. The clock gates' removal of 1,013 enable muxes from
synthesis, their tighter setup (the route stage read +22.5 ps against +24.8
in 1.2) and the setup repair's rebuilt logic (869 cells against 182) keep
the count up; it stays a listed miss.

Not checked or unmet
--------------------

Listed misses of the own targets: the whole ``leakage_power_mw`` at both
levels (the macros' Liberty leakage is 99.4% and 94.7% of it), the
partition's added cells, and one accumulator read register 27.9 um from its
macro (``sram_reads_part``). Setup at the top is thin (+3.9 ps at sign-off).
The top's mutant survivor 30 is new to this draw and has no test. Macro
power and drop are estimates; DRC runs on sampled windows.
