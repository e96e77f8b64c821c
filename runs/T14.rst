T14: the release 1.3 top, rebuilt and signed off with --record
==============================================================

Run T14 is the top of release 1.3 with the flow of commit 13aae25, built on
run P12's partition views by ``make top-views top-gds TOOL_THREADS=8`` and
signed off whole with ``--record``; then the own checks ran on it.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals: standard-cell power 3.206 mW against at most 4.238 (4.710 in
release 1.2, -31.9%), and the cells' own leakage 0.00665 mW against at most
0.01004 (0.01435, -53.7%). The top's die follows the narrower partition:
235.764 by 354.24 um, 360 bump feed points a rail, drop 1.43%.

Cells by stage and cause (``scripts/cell_causes.py``), 26,661 synthesized
and 31,629 placed:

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

The layout adds 4,648 cells besides the 320 spare cells, against the goal
of 4,768 (release 1.1's layout, which 1.2 kept: 7,152). Hold cells fell from
2,608 to 1,000, and the route stage's design repair from 1,055 to none.

=====================================  ==================  ==================
Figure                                 Release 1.2 (R4)    T14
=====================================  ==================  ==================
Setup, slow corner (sign-off)          +48.6 ps            +3.9 ps
Hold, fast corner (sign-off)           +13.2 ps            +9.8 ps
Clock skew, port skew                  24.3, 17.9 ps       24.7, 10.7 ps
Wire length                            333,191 um          320,050 um
Cell area                              5,149 um2           4,778 um2
Coverage (lines, branches)             99.08%, 98.53%      99.08%, 98.50%
Mutants (all, control)                 26/30, 18/20        26/30, 18/20
=====================================  ==================  ==================

Own checks, run before this sign-off had written the top's parasitics, so
that flat timing and the clock-pin check read the SPEF of an earlier top's
sign-off in ``build/signoff/srs_top``; their figures here are therefore not
this layout's, and run R5 gives the valid ones (flat timing +3.87 ps setup
and +5.73 ps hold; clock pins 7.7 ps apart at SS and 6.4 ps at FF, which
fails the own limit of 5 ps; idle power 6.6%, 3.181 of 47.842 mW; the
idle-power check had read the same stale parasitics and gave 6.7%, 3.205 of
47.868 mW). The others read this layout's files: scan shift 82 of 82
chains; targets 8 passed with
three listed misses (``leakage_part``, ``leakage_top``,
``cells_added_part``) and one failure, ``sram_reads_part``: one accumulator
read data register stood 27.9 um from its macro's pins against 20 um, now a
listed miss.

Setup margin is thin: the recover stage keeps 15 ps at the top by the
flow's own extraction, and sign-off read 3.9 ps. The
mutant survivors are 3, 18, 26, 30, 90 and 105. Survivor 18 is 1.2's 19
renumbered and 1.2's 28 is gone with the rewritten fail bits; survivor 30
(a constant bit in ``settle == 5'd2`` of ``u_bist_seq.launch``, a line the
release did not edit) is new to this draw and has no test that catches it
yet.
