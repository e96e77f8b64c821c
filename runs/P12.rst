P12: the release 1.3 partition, rebuilt and signed off with --record
===================================================================

Run P12 is the partition of release 1.3 with the flow of commit 13aae25 (the clock
gates, spare cells, stitch by clock gate, hold and tie changes, the
recover stage and the route retry), built by ``make part-views part-gds
TOOL_THREADS=8`` into the main build folder and signed off whole with
``--record``, which wrote its figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals: standard-cell power (power_mw less macro_power_mw) 6.048 mW
against at most 6.634 (7.372 in release 1.2, -18.0%), and the cells' own
leakage 0.00631 mW against at most 0.00745 (0.01065, -40.8%). The outline
goal passes with 17,263 um2: the scan netlist's cells fell 2.5% to
3,487 um2, so the floorplan derived the outline again, 99.9 by 172.8 um.

The route stage's first draw left one read data pin of register file 5
shorted to the end of the macro's own M4 rail after all rounds; the stage
routed that net again on the router's next draw, which closed (this had
also happened on two trial layouts of the same flow before the retry was
added, each on a neighbouring pin of that macro).

Cells by stage and cause (``scripts/cell_causes.py``), 22,957 synthesized
and 26,759 placed:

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

The layout adds 3,530 cells besides the 272 spare cells, against the goal
of 2,616 (release 1.2: 3,489). The clock gates took 1,013 enable muxes out
of synthesis and tightened setup (the route stage read +22.5 ps where 1.2
read +24.8 ps), so setup repair rebuilt more logic (869 cells against
182); hold repair, with the 6 ps margin and no padding of ends that meet
it, fell from 792 to 740 cells, and the macro ties from 519 to 72 cells.

=====================================  ===============  ===============
Figure                                 Release 1.2 (R4)  P12
=====================================  ===============  ===============
Setup, slow corner (sign-off)          +37.2 ps         +12.9 ps
Hold, fast corner (sign-off)           +10.0 ps         +3.6 ps
Clock skew, port skew                  18.8, 8.4 ps     33.0, 17.1 ps
Wire length                            291,941 um       305,083 um
IR drop                                0.55%            0.52%
Cell area                              3,907 um2        3,871 um2
Coverage (lines, branches)             99.49%, 98.82%   99.49%, 98.79%
Mutants (all, control)                 27/30, 18/20     27/30, 18/20
=====================================  ===============  ===============

The mutant survivors are 16, 17, 29, 101 and 110, the draws of release
1.2's 16, 17, 28, 100 and 108 renumbered by the new lines; one mutant of a
new collar enable was drawn and caught. The bench's runs took 134 s of RTL
simulation together on a loaded machine, against the 40 s that sign-off
only notes.
