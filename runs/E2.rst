E2: the release 1.5 metal-only ECO of the top
==============================================

Run E2 is the ECO of release 1.5 on release 1.4's routed top (run T16's
layout, DEF SHA-256 d910225e…), as ``make eco-finish eco-gds`` builds it,
and the whole sign-off of ``srs_top_eco`` with ``--record`` on it. The
patched RTL (``eco/rtl.patch``) is synthesized, ``scripts/eco_spares.py``
applies the wiring of ``eco/spares.tsv`` to 1.4's routed netlist and checks
it against that netlist, and the edit, route and finish stages rewire the
spares and route the touched nets.

What the ECO changed
--------------------

.. code-block:: text

   eco spares: 2 endpoints of the routed netlist change, 3 registers are new
   eco spares:   u_spine.u_ring_node.ring_out[0]/D differs from release 1.4 in 88 simulated cycles
   eco spares:   u_spine.u_ring_node.ring_out[7]/D differs from release 1.4 in 56 simulated cycles
   eco spares: 16 spare cells wired, 16 new nets, 18 routed nets touched, 3 new clock sinks
   eco spares: PASS, the wired netlist matches the patched RTL's netlist at every endpoint
   eco: 34 nets to route, no cell added, moved or removed
   eco finish: 0 antenna violations

============ ============================= ============================== ======================
Group        Spares wired                  Place (um)                     Role
============ ============================= ============================== ======================
05           AO22, NAND2, NOR2, flop       133.4 to 134.1, 138.5 to 139.1 ``held`` and its next
                                                                          state; ``is_revision``
                                                                          with no transfer open
21           AO21, AO22, NOR2, inverter,   130.2 to 132.6, 143.1          synchronizer first
             select inverter, flop                                        stage; reply bit 0;
                                                                          index bits 1:0
22           AO21, AO22, NAND2, NOR2,      133.3 to 134.5, 150.4 to 151.7 second stage; reply
             select inverter, flop                                        bit 7; read decode
============ ============================= ============================== ======================

The longest nets that the ECO touched, as the half-perimeter of the cells
that each joins, are ``_28010_`` (``is_status`` inverted, 52.1 um), index
bit 0 (48.9 um) and ``_28001_`` (40.9 um); every new net spans 23 um or
less. The two clock leaves that gained a sink span 13.2 um (``clk``) and
19.8 um (``ring_clk``).

The held flop's next state loads the QN outputs of ``count[0]``,
``count[1]`` and ``tail_held``, which the plan chose for their slack. Timed
by the layout tool with the final parasitics of each top (worst setup over
the modes, slow corner), the worst paths through them lost 14 ps and keep
plenty:

===================== ================ ================
Net (QN of)           Release 1.4      Release 1.5
===================== ================ ================
``count[0]``          +50.6 ps         +36.4 ps
``count[1]``          +80.5 ps         +66.0 ps
``tail_held``         +124.8 ps        +110.4 ps
``held`` D (new)                       +658.2 ps setup, +28.8 ps hold
===================== ================ ================

Masks
-----

``scripts/mask_diff.py`` compared 1.4's and 1.5's top GDS layer by layer,
with the partition and the kit's cells left out of the shape comparison and
the places of all 218,799 placed cells and blocks compared instead (none
differ). The masks to re-order are M1 to M5 and V1 to V4:

========== ========= ============== ===========
Layer      GDS       Shapes changed Area (um2)
========== ========= ============== ===========
M1         19/0                  80      0.0317
M2         20/0                 129      0.8634
V1         21/0                  80      0.0259
V2         25/0                 168      0.0544
M3         30/0                 150      4.5917
V3         35/0                 154      0.0665
M4         40/0                 112      2.2314
V4         45/0                  77      0.0444
M5         50/0                  36      3.9420
========== ========= ============== ===========

Every other layer, V5 to M9 included, has no change.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           pass registers: 6414 of 6414 registers' next states proved equal to the synthesised netlist
   PASS  frozen       15 of 15 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed
   figures: ... setup_slack_ns=0.015575 hold_slack_ns=0.006894 ... cell_power_mw=3.1545 cell_leakage_mw=0.0067968
   SIGNOFF PASS srs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

======================================= ===================== ===================== ==========================
Figure                                  Release 1.4 (T16)     Release 1.5 (E2)      Goal
======================================= ===================== ===================== ==========================
Cells added, removed, moved, resized                          0, 0, 0, 0            0 each
Nets rerouted                                                 34                    at most 34
Sign-off setup at SS                    +15.7 ps              +15.6 ps              at least +10 ps
Sign-off hold at FF                     +6.8 ps               +6.9 ps               positive
Standard-cell power                     3.1513 mW             3.1545 mW             at most 4.238 mW
Cells' own leakage                      0.006797 mW           0.006797 mW           at most 0.01004 mW
Wire length                             318,621 um            319,040 um
======================================= ===================== ===================== ==========================

How it got there
----------------

================================== ============================ ==========================================
Attempt                            Result                       Cause and fix
================================== ============================ ==========================================
Index bit 0 taken from ``net3537`` spare wiring check failed at The net carries bit 0 itself, not its
as its inverse                     ``ring_out[0]``              inverse; group 21's select inverter now
                                                                inverts it. The wrong wiring stays as
                                                                ``tests/eco/spares_wrong_polarity.tsv``
                                                                for the check's own test.
Global router capped at M5         GRT-0029 on a partition pin  The global router guides every net, and
                                                                some partition pins are on M6 and M7.
Global router's room above M5      frozen failed on V5, M6, V6  Six touched nets took M6 or M7 (sign-off
taken away over the touched area   and M7                       run of that layout). The detailed router
                                                                is now capped at M5; its DEF differs
                                                                from 1.4's in the 34 touched nets only.
================================== ============================ ==========================================

Not checked here
----------------

The release 1.4 bench was not run as it stands on the ECO's netlist: its
start-up check of every run probes index 0x002 as an unlisted index
(expecting zero) and stops there, and its ``STATUS`` check wants bit 7 low.
Those are the two expectations that ``eco/tb.patch`` changes; the patched
bench, which keeps every other check, passes on the ECO's final netlist in
sign-off's gate simulation (24 of 24). The new logic has no scan access,
and no test pattern was made for it.
