E1: the release 1.2 ECO of the top
===================================

Run E1 is the scripted ECO of release 1.2 on the routed top of release 1.1
(run R3's build), as ``make eco-finish eco-gds eco-views`` runs it, and the
runs of its stages that led to it. It synthesizes the patched RTL
(``eco/rtl.patch``), takes the netlist difference against 1.1's final
netlist, edits and places, routes the touched nets, fills and writes the
final database, DEF, GDS and views into ``build/srs_top_eco``.

What the ECO changed
--------------------

The netlist difference found 148 endpoints whose function changed, all in
the core registers: ``commit``, ``ref_pending``, ``xfer_ack``,
``commit_address[8:0]`` and the 128 bits of ``commit_data`` (the enable
only). It reused every routed net that a truth table proved to carry a
wanted signal, rewired gates in place, and copied the patched netlist's
gates for the rest.

.. code-block:: text

   eco: 148 endpoints differ
   eco: 2 buffer trees for nets that take more than 16 moved pins
   eco: 1566 comparisons by truth table, 13407 by signature alone; final check 419 and 13418
   eco: 42 cells added, 20 removed, 36 new nets, 6 nets driven anew, 163 pins moved
   eco: PASS, the edited netlist matches the synthesized one at every endpoint

The frozen check of sign-off, from 1.1's final DEF to the ECO's:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 20 changes
   figures: cells_added=42 cells_removed=20 cells_resized=0 cells_moved=0 nets_rerouted=179

The 20 exceptions are the gates that the patched logic left without loads,
which the ECO removed. No register was added or removed, so the scan chains
and their map are 1.1's, and the clock tree keeps its cells, places and
sinks.

How it got there
----------------

========================================== ============================== ==========================================================
Attempt                                    Result                         Cause and fix
========================================== ============================== ==========================================================
Difference by random signatures alone      -477 ps setup at placement     A 128-pin enable was taken from a wide AND in the sample
                                                                          input's logic: both are nearly always zero under random
                                                                          words. A routed net now stands for a wanted signal only
                                                                          when a truth table proves it.
Enable of ``commit_data`` decoded          -33 ps routed                  ``act & is_commit`` added the index decode to 128 paths.
                                                                          The RTL now loads ``commit_data`` while a transfer is
                                                                          open and no word is held, with no decode.
New cells as synthesis sized them          -60 ps routed                  Weak gates on the ``commit_address`` paths; the new
                                                                          cells are sized at placement with every start cell out
                                                                          of reach, 55 ps past the flow's margin.
Router free to move other nets             529 nets rerouted (goal 300)   The router moved neighbours to make way. Every untouched
                                                                          net is fixed for the route except the 93 with wire on M1
                                                                          or M2 over a new cell.
Other nets fixed                           -15.2 ps routed                The new nets go round; the new cells are sized again on
                                                                          extracted wires.
Post-route repair with buffering           71 cells added (goal 69)       The repair may only size; the ECO then added 42.
========================================== ============================== ==========================================================

The bench found that both resets overlapping for one cycle at the end of a
core reset dropped the held word but kept ``REF_ADDR``; the RTL patch was
corrected before this run (the release 1.2 bench section of the
verification document).

Before and after
----------------

Sign-off figures of the top, release 1.1 (run R3) against the ECO (run E1):

================================= ============== ==============
Figure                            1.1 (R3)       1.2 (E1)
================================= ============== ==============
Setup slack, SS                   +46.3 ps       +48.6 ps
Hold slack, FF                    +13.2 ps       +13.2 ps
Register clock skew, SS           23.9 ps        24.3 ps
Port skew, SS                     17.4 ps        17.9 ps
Placed cells of the top           34,913         34,935
Wire length                       332,254 um     333,191 um
Static IR drop, worst rail        1.43%          1.43%
================================= ============== ==============

The clock tree is unchanged (frozen check); the skew figures moved by under
a picosecond, which was not traced further. Flat timing with the ECO's top gives +34.64 ps setup at the
slow corner and +10.00 ps hold at the fast corner in every mode, as in 1.1,
because the worst paths lie in the partition.

Sign-off
--------

The whole sign-off of ``srs_top_eco`` on this layout first failed only its
record check, since ``runs/signoff.csv`` had no row for the new level; the
run with ``--record`` then wrote the rows and passed (19.8 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS srs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The hand-off from the ECO's database (``make handoff ECO=1``) passed the pin
order checks and the stand-alone constraints check; the budgets table moved
by at most 0.2 ps and was written again (``make budgets ECO=1``).

