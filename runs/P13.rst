P13: the release 1.4 partition, rebuilt and signed off with --record
===================================================================

Run P13 is the partition of release 1.4, built by ``make part-gds
TOOL_THREADS=8`` into the main build folder from the flow of commit 4dd238e
and signed off whole with ``--record``, which wrote its figures into
``runs/signoff.csv``. The RTL, constraints and synthesis are release 1.3's,
so the synthesized netlist (22,957 cells) and the draw of mutants are the
same.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.0145 hold_slack_ns=0.005967 ... cell_power_mw=6.0483 cell_leakage_mw=0.006435
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four goals pass: setup slack +14.5 ps against the new floor of +10 ps,
standard-cell power 6.048 mW (at most 6.634), the cells' own leakage
0.00643 mW (at most 0.00745) and the outline.

SRAM read registers
-------------------

In release 1.3 the accumulator's read data registers, which a clock gate
loads, were drawn by global placement toward the gate and the adders in the
FFT channel, so six of them stood 27 to 28 um from the pins of their macro,
round its east edge. The global placement stage now takes every read and
bank select register of the accumulator and the ring, and their clock gate,
that lies more than 12 um from the pin edge of the unit's macros, moves it
into a region beside the pins (4 um deep outside the accumulator's halo,
and the channel between the ring's two columns), and holds it there for the
legalizer (``flow/common/read_regions.tcl``). The log of P13:

.. code-block:: text

   read regions: accumulator: 15 of 130 registers farther than 12 um from the pins, moved into x 3.294 to 7.236, y 72.360 to 78.030
   read regions: ring: 2 of 131 registers farther than 12 um from the pins, moved into x 76.842 to 82.620, y 86.670 to 87.480

Regions made before global placement, or over the macros' whole height,
were tried on the same netlist and spoiled the placement round them (worst
setup before the tree -370 and -553 ps, against -17 ps in P13). The
distances of the read data registers to the nearest macro that feeds them
(``scripts/read_distances.py`` on the final DEF):

=========================================  =========  ========  ========  =======  =======
Macro                                      Registers  R5 worst  P13 worst  R5 >20   P13 >20
=========================================  =========  ========  ========  =======  =======
``u_accum.g_macro[0]``                     5 / 4      10.4 um   8.3 um     0        0
``u_accum.g_macro[1]``                     123 / 124  27.9 um   12.8 um    6        0
``u_fft.u_store.gen_bank[1]``              62 / 62    7.7 um    7.6 um     0        0
``u_fft.u_store.gen_bank[4]``              1 / 2      8.3 um    8.2 um     0        0
``u_fft.u_store.gen_bank[5]``              65 / 64    8.0 um    8.0 um     0        0
``u_ring.g_macro[2]``                      57 / 56    2.7 um    2.7 um     0        0
``u_ring.g_macro[3]``                      71 / 72    10.0 um   10.0 um    0        0
=========================================  =========  ========  ========  =======  =======

The target check now measures the bank select registers too; its five
farthest registers of the partition are in run T15's record, which ran it
on both levels.

Route on the first draw
-----------------------

The register file's abstract leaves M4 open in a 0.1 um strip along its
pin edge, and its own M4 rails end 48 nm inside the edge, beside read data
pins that lie within a rail's span. The router dropped a via into that
strip, and its M4 enclosure met a rail end. The route stage now obstructs
M4 beyond the pins' ends and V4 over the strip before global routing
(``flow/common/macro_pin_access.tcl``), so each pin is reached on M4 from
outside the macro. On R5's own placement this closed the first draw in 6
rounds (R5: 3 violations left after 12 rounds). Made in the floorplan
instead, the obstructions changed global placement's congestion estimate
enough to spread the cells anew and leave 760 to 860 global-route
overflows, so they are made at the route stage. P13's route closed on its
first draw (``route: closed on draw 0``); the retry loop stays as a guard
and prints a warning if a later draw is needed.

A repair on extracted wires now follows detailed routing, as at the top:
without it, a scan input's path to the first register of its chain missed
hold by 1.5 ps at the slow corner in a trial of this flow.

Cells by stage and cause
------------------------

``scripts/cell_causes.py``, 22,957 synthesized and 26,588 placed:

.. code-block:: text

   cause                             5_global_place  6_scan_stitch  7_detail_place  8_cts  9_route    net
   hold                              ..              ..             ..              +644   +33        +677
   setup buffering                   +1789           ..             ..              -28    +214 -109  +1866
   setup remap/resize                ..              ..             ..              +628   +86 -37    +677
   design rules: slew/length/fanout  ..              ..             +52             ..     -1         +51
   port buffers                      ..              ..             +213            ..     ..         +213
   clock tree                        ..              ..             ..              +256   ..         +256
   scan stitch                       ..              +16            ..              ..     ..         +16
   spare cells                       +272            ..             ..              ..     ..         +272
   tie copies                        ..              ..             +72             ..     ..         +72
   synthesized logic                 -59             -16            ..              -340   -54        -469
   all                               +2002           +0             +337            +1160  +132       +3631

The layout adds 3,359 cells besides the 272 spare cells (1.3: 3,530),
against the goal of 2,616, which stays a listed miss.

Before and after
----------------

=====================================  ================  ================
Figure (sign-off)                      Release 1.3 (R5)  Release 1.4 (P13)
=====================================  ================  ================
Setup, slow corner                     +12.9 ps          +14.5 ps
Hold, fast corner                      +3.6 ps           +6.0 ps
Clock skew, port skew                  33.0, 17.1 ps     27.5, 12.0 ps
Standard-cell power                    6.048 mW          6.048 mW
Cells' own leakage                     0.00631 mW        0.00643 mW
Clock power                            1.458 mW          1.478 mW
Wire length                            305,083 um        304,518 um
Cell area                              3,871 um2         3,850 um2
Placed cells                           26,759            26,588
IR drop                                0.52%             0.52%
Farthest read register                 27.9 um           12.8 um
Mutants (all, control)                 27/30, 18/20      27/30, 18/20
=====================================  ================  ================

The survivors of the locked bench are the same five (16, 17, 29, 101,
110). The tests of ``tests/mutants/part`` kill 16, 29, 101 and 110, and
the equivalence checker proves 17 equal in function (``make
mutant-tests-part``); sign-off's mutation check runs the locked bench only,
so its figure does not change.
