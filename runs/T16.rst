T16: the release 1.4 top, rebuilt and signed off with --record
==============================================================

Run T16 is the top of release 1.4 on run P13's partition views, built by
``make top-gds top-views`` into the main build folder and signed off whole
with ``--record``. Run T15 before it was the same top without the
reference store's bank and quarter selects in the strip beside its
macros: it passed sign-off (setup +19.3 ps, hold +8.4 ps), but the target
check, which now measures bank select registers too, found
``u_spine.u_ref_store.select_quarter[1]`` 28.0 um from the macros' pins.
T16 holds them with the read registers (``global_place: 20 of 67
reference read registers moved into the strip west of the macros``).

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.015691 hold_slack_ns=0.006842 ... cell_power_mw=3.1513 cell_leakage_mw=0.0067971
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The five goals pass: setup +15.7 ps against the floor of +10 ps,
standard-cell power 3.151 mW (at most 4.238; 1.3: 3.206), the cells' own
leakage 0.00680 mW (at most 0.01004), and the outline goals.

Partition clock pins
--------------------

``scripts/clock_trace.tcl`` on run R5's top found the last buffer common
to the four partition pins at the root of the H, and one trunk net from it
to both rows. The router parted that net 5.7 um north of the centre line,
so the south branch was 11.3 um longer (112.5 against 101.2 um, nearly all
on M7), which cost the south row's buffer 4.9 ps of wire delay and 10 ps of
input slew at SS, and 2.6 ps more in that buffer:

.. code-block:: text

   SS  root -> north buffer  slew 42.1  load 33.76 fF  101.2 um (M6 10.6, M7 90.3)  wire 17.8 ps  arrival 213.8
   SS  root -> south buffer  slew 42.1  load 33.76 fF  112.5 um (M6 10.7, M7 101.6) wire 22.7 ps  arrival 218.8
   SS  north buffer -> nw/ne  slew 68.9  cell 44.0 ps   arrival 259.6 / 259.4
   SS  south buffer -> sw/se  slew 79.3  cell 46.6 ps   arrival 267.2 / 267.0

Each row now has a trunk of its own from two BUFx16f mirrored about the row
boundary next to the centre line, and the clock nets that drive no register
or macro stay on M6 and M7, the trunks with double spacing. Separate trunks
alone left 3.6 ps (the south trunk detoured on M5); with the layers kept,
the layout tool's extraction read 0.5 ps and sign-off's 3.1 ps, until the
double spacing evened the coupling. No delay was added to the early pair.

.. code-block:: text

   PASS  clock pins at SS spread over 2.2 ps, at most 5 ps
   PASS  clock pins at FF spread over 1.7 ps, at most 5 ps

Setup margin
------------

``runs/correlation_R5.rst`` showed that R5's top was short in fact: the
route stage left +3.9 ps and recovery kept it. The repair after detailed
routing now aims at the 15 ps setup margin (route stage +29.5 ps), and
recovery keeps 18 ps, set from the offsets measured on R5 (flow 4 to 5 ps
pessimistic on most ends, one end 6 ps optimistic).
``runs/correlation_14.rst`` repeats the table on P13 and the top of T15: the
flow reads the top 5.1 ps pessimistic on the mean and one end
(``u_spine.u_report.tail_held``) 7.4 ps optimistic, so the 18 ps kept leaves
about 0.6 ps to spare above +10 ps at sign-off on that end; the final
parasitics, extracted as sign-off does, equal sign-off's.

Own checks on this build
------------------------

.. code-block:: text

   PASS  func  slow setup     11.00 ps  u_part_nw/u_accum.g_lane[0].u_power.q_high_high[14]$_DFF_P_/D
   PASS  func  fast hold       6.01 ps  u_part_ne/u_fft.gen_unit[1].u_bfly.u_cmul.ii[1][1]$_DFF_P_/SI
   PASS  sram_reads_top: ... the farthest lies 12.5 um from the pins of its nearest macro (u_spine.u_ref_store.read_data[39]$_DFF_P_), at most 20 um
   PASS  cells_added_top: 4179 cells added by the layout (31120 placed, 26621 from synthesis, 320 spare cells left out), at most 4768
   MISS  cells_added_part: 3359 cells added by the layout (26588 placed, 22957 from synthesis, 272 spare cells left out), at most 2616 (listed in signoff/pending)
   9 passed, 1 listed misses, 0 failed
   PASS  idle_power: 6.6% of full load in standard cells (3.125 mW against 47.700 mW), at most 15%
   PASS  full_load_power: 47.700 mW in standard cells, at most 51.17 mW
   scan shift: 82 passed, 0 failed

The flat timing passes in every mode at both corners with the new floor of
+10 ps setup. The worst setup lies inside a partition: the partition alone
reads +14.5 ps at sign-off, and its clock pins arrive differently at the
top.

A stale SPEF is refused. With the DEF hash that the extraction recorded
beside the top's final SPEF changed by one digit, as if the DEF had changed
since:

.. code-block:: text

   $ make clock-pins
   FAIL, cannot run: build/srs_top/final/srs_top.spef is missing or was not extracted from the current final DEF
   make: *** [scripts/checks.mk:127: clock-pins] Error 1

and with the SPEF removed, ``make -f scripts/checks.mk clock-pins`` stops
with ``No rule to make target 'build/srs_top/final/srs_top.spef'``; in the
project's Makefile the same target extracts it again first.

The five farthest read and bank select registers of each level, from the
target check:

.. code-block:: text

   partition  12.8 um  u_accum.read_data[120]   12.4 um  u_accum.read_data[56]   10.6 um  u_accum.read_data[126]
              10.0 um  u_ring.read_data[127]    9.9 um  u_ring.read_data[123]
   top        12.5 um  u_spine.u_ref_store.read_data[39]   11.8 um  read_data[12]   9.6 um  read_data[7]
               9.4 um  read_data[35]   9.1 um  read_data[32]

=====================================  ================  ================
Figure (top, sign-off)                 Release 1.3 (R5)  Release 1.4 (T16)
=====================================  ================  ================
Setup, slow corner                     +3.9 ps           +15.7 ps
Hold, fast corner                      +9.8 ps           +6.8 ps
Clock skew, port skew                  24.7, 10.7 ps     18.2, 11.4 ps
Partition clock pins, SS and FF        7.7, 6.4 ps       2.2, 1.7 ps (own check)
Standard-cell power                    3.206 mW          3.151 mW
Clock power                            1.332 mW          1.328 mW
Layout-added cells (spares left out)   4,648             4,179
Wire length                            320,050 um        318,620 um
IR drop                                1.43%             1.43%
Flat timing setup (SS), hold (FF)      +3.87, +5.73 ps   +11.00, +6.01 ps
Full-load power, idle share            47.842 mW, 6.6%   47.700 mW, 6.6%
=====================================  ================  ================
