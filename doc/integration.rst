Integration notes
=================

Kamacite-SRS is delivered as one block, ``srs_top``, which holds the spine
flat and four instances of the hardened partition ``srs_part``. This page
gives what you need to place it in the chip. The ports and their behaviour
are in the interface document, and the floorplan, clock and power plan in the
floorplan document.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and gathers them
in one folder a level, with a ``SHA256SUMS`` file over both. ``make signoff``
builds them too. None of them is committed.

=========================== =========================================================
View                        Where make handoff puts it
=========================== =========================================================
GDS                         ``build/handoff/srs_top/srs_top.gds`` (partitions merged),
                            ``build/handoff/srs_part/srs_part.gds``
LEF                         ``srs_top.lef`` and ``srs_part.lef`` beside them
Liberty                     ``srs_top_{slow,typical,fast}.lib`` and
                            ``srs_part_{slow,typical,fast}.lib``
Netlists                    ``srs_top.v`` and ``srs_part.v``
Parasitics                  ``srs_top.spef`` and ``srs_part.spef``
Constraints                 each level's ``*_{func,shift,mbist,ports}.sdc``, the top's
                            ``srs_top_crossings.sdc`` and the shared ``srs_derates.sdc``
Scan map                    ``scan_chains.tsv`` of each level (chain, order, flop), also
                            kept in ``doc/scan`` (generated, with its generator)
MBIST map                   ``doc/mbist_map.rst`` (generated from the netlists)
=========================== =========================================================

Each Liberty view is written in a session of its own, with only its corner
loaded, from the functional constraints without input drivers and without
case analysis, so one view carries the arcs of every mode. The top's views
time each partition by the partition's view of the same corner. They leave
out the clock-to-clock and reset-port exceptions of the crossings
constraints, so those arcs are timed as full single-cycle paths, the
tighter reading. The LEF blocks every layer that the level uses over its
whole area, its pins excepted.

Clocks and resets
-----------------

``clk`` enters at the south centre of the block and runs at 1,105.92 MHz in
operation and in BIST, and at 100 MHz in scan shift. ``ring_clk`` runs at
100 MHz and is asynchronous to ``clk``. Both resets may assert at any time and
must stay low for the lengths given in the interface document, with both
clocks running. Port budgets count from the mean clock arrival at the
block's own registers, so the block's insertion delay is not part of them.

Test
----

``test_mode`` and ``mbist_mode`` are static. Hold ``test_mode`` high and pulse
``scan_en`` for scan shift, and hold ``mbist_mode`` high for memory BIST.
The scan chains are ordered as ``TOP_SCAN_CHAINS`` in the project package
gives: 16 chains of each partition in antenna order, then the spine's 12 core
chains, then its 2 ``ring_clk`` chains. Every chain is at most 400 flops and
lies inside one partition or the spine. The chain flops are scan flops with
only an inverted output, so each flop inverts the shifted data. ``scan_out``
is forced low while ``test_mode`` is low.

BIST results are read over the ring. The MBIST map gives, for each of the 58
macros, its fail bit, collar and controller.

Known limits
------------

The block is not signed off. The open items, each with its figure, are in
``signoff/pending``, and the README's table gives the measured results
against the targets.
