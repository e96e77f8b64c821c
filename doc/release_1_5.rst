Release 1.5 plan: revision and held reports
===========================================

Release 1.5 is a change of the spine made as after tape-out: metal only, on
release 1.4's routed top (commit 6198b8a, run R6). Every cell of 1.4's top
keeps its master and its place, fill included. The new logic is made by
rewiring the spine's spare cells (``doc/spare_cells.tsv``) on the lower metal
layers, and the partition does not change. This document is the change's
plan: the behaviour, the design, the spares and wiring, the layout method
and the tests. The interface document (sections Registers, "Revision and held
reports" and "What release 1.4 did") gives the behaviour that software sees.

Behaviour
---------

1. ``REVISION`` at ring index 0x002, ring domain, read-only: bits 3:0 read
   the metal revision, 1 after this change and 0 in release 1.4's layers
   (an unlisted index reads zero). Writes are accepted and ignored. Like the
   other ring registers it is carried out at once while no core transfer is
   open, and leaves unaccepted while one is.
2. ``STATUS`` bit 7, ``REPORT_HELD``: high while the block holds at least one
   report, counted as the interface's Report section counts held reports
   (until the cycle after ``rpt_tready`` takes the last beat). A new register
   of the report queue follows that count one ``clk`` cycle late, and a
   two-flop synchronizer with no reset takes it to ``ring_clk``.
3. No other behaviour changes: no port, timing budget or register moves.

Design
------

The RTL change is ``eco/rtl.patch``, applied to a copy of ``rtl/`` (release
1.4) by ``make eco-src``:

- ``srs_report``: a register ``held`` that takes ``(count != 0) |
  tail_held`` at every ``clk`` edge, with no reset. During a core reset the
  queue's count and last-beat hold clear at the first edge and ``held`` at
  the second.
- ``srs_spine``: ``core_status`` gains bit 7, ``report_held``.
- ``srs_ring_node``: ``g_status`` runs to bit 7 (``srs_sync2`` with no reset,
  as for bits 1 to 6); ``status`` carries bit 7; ``is_revision`` decodes
  index 0x002, and the read mux returns ``METAL_REVISION`` (4'd1) for it
  after the ``ID``, ``STATUS``, ``REF_DATA`` and open-transfer cases.

The source register of ``REPORT_HELD`` is the new ``held`` flop, whose D
input loads the Q outputs of ``count[0]``, ``count[1]`` and ``tail_held``.
These start only paths inside the queue (the drop decision and the count's
own update), which had setup slack to spare in release 1.4. No register of
the output stage (``out_valid``, ``skid_valid``, ``rpt_tdata``,
``rpt_tlast``) gains a load, so the report output's paths keep theirs.

Spares and wiring
-----------------

Each spine group holds a NAND2, a NOR2, an inverter, an AO21, an AO22 with
its select inverter, a flop without reset (``DFFHQNx1``) and a tie-low cell
that holds every input. The change uses three groups: 05 beside the report
queue's count and 21 and 22 beside the ring node's reply registers, the
nearest groups to the signals that they take. The netlist nets named below
are release 1.4's; ``eco/spares.tsv`` holds the wiring as the edit applies it,
and ``scripts/eco_spares.py`` checks it against the synthesized patched RTL
by simulation before any layout step.

============== ============ =========================================================
Spare          Function     Wiring
============== ============ =========================================================
05 AO22        AND2         ``~count[0] & ~count[1]`` (queue empty)
05 NAND2       OR3          ``held`` next: queue not empty or ``tail_held``
05 flop        ``held``     clock ``clk`` (a leaf of the report queue's clock tree)
21 inverter    buffer       ``held`` for the synchronizer (the flop gives its inverse)
21 flop        meta         ``g_status[7]`` first stage, clock ``ring_clk``
22 mux select  buffer       meta value for the second stage
22 flop        stable       ``g_status[7]`` second stage, clock ``ring_clk``
21 NOR2        AND2         ``is_status`` and the synchronized ``REPORT_HELD``
22 NOR2        AND2         a read request to this node that the node may accept now
                            (``VALID``, ``NODE`` 0x2B, ``ACCEPT`` clear, both resets
                            ended, ``WRITE`` clear)
22 AO21        AND-OR       reply bit 7: the old data input, or a ``STATUS`` read
                            with ``REPORT_HELD``
22 AO22        AND2         index bits 9:2 zero (two existing decode nets)
21 mux select  inverter     index bit 0 inverted (the net carries bit 0 itself)
21 AO22        AND2         index bits 1:0 equal to 2 (``~b16`` and ``b16 | b17``)
22 NAND2       NAND2        not ``is_revision``
05 NOR2        AND2         ``is_revision`` and no open transfer
21 AO21        AND-OR       reply bit 0: the old data input, or a ``REVISION``
                            read with no transfer open
============== ============ =========================================================

The data inputs of ``ring_out[0]`` and ``ring_out[7]`` move to the two AO21
outputs, whose third input takes the old data net. Sixteen spare cells are
used; the other groups keep every input on their ties, and no select
inverter drives its AO22 (their outputs are open in every group). Every
existing net that gains a load, the two clock leaves included, is routed in
1.4 on M1 to M5 only, so that it can be rerouted below V5.

The release 1.4 nets that the wiring takes are the request decode of the
ring node (``_27752_``, the inverse of a request to this node with ``ACCEPT``
clear and both resets ended), ``WRITE`` (``_27693_``), ``is_status``
inverted (``_28010_``), the two halves of the zero test of index bits 9:2
(``_27743_``, ``_27745_``), index bit 0 (``net3537``), bits 1 or 0 set
(``_28001_``), ``pending`` (``_27753_``), the QN outputs of ``count[0]``,
``count[1]`` and ``tail_held`` (``_03407_``, ``_03409_``, ``_03416_``), the
old data inputs of ``ring_out[0]`` and ``ring_out[7]`` (``_27659_``,
``_27666_``), and the clock leaves ``clknet_leaf_20_clk`` and
``clknet_leaf_11_ring_clk``. A ``STATUS`` read is taken on the node's fast
path whether or not a transfer is open, so the bit 7 term needs no
``pending``; a ``REVISION`` read is accepted only with no transfer open, and
its term has it.

Layout
------

The ECO starts from release 1.4's final top, which make rebuilds from the
committed files; the clean release run shows it by the hashes of its DEF
and GDS. The edit reconnects pins only: no cell is added, removed, moved or
resized, and no tie or filler is swapped. The route then reroutes only the
nets whose pins changed, on M1 to M5, with every other net fixed, so that
V5 and every mask above it stay as in 1.4. The sign-off configuration
``signoff/srs_top_eco.toml`` holds ports, pins, pin order, outline, base
layers and the clock tree, and the masks from V5 up, and names the three
spare flops that become clock sinks. Its goals are set before the first
routed run: no cell added, removed, moved or resized, and ``nets_rerouted``
no more than the edit's net count.

Timing can be mended only by rewiring and by spare cells. The ``held`` flop
is a ``clk`` path of two gates beside its sources; the ring node's paths run
at ``ring_clk`` (10 ns).

Tests
-----

The bench change is ``eco/tb.patch``, applied to the copy of ``tb/`` by
``make eco-src``. Its new cases: a ``REVISION`` read; ``REPORT_HELD`` rising
and falling under a stalled ``rpt_tready`` with one report held, with two and
through an overflow; ``REPORT_HELD`` across each reset alone in mid-traffic;
a ``STATUS`` read in the first accepted ring cycle after each reset ends.
Each must fail on release 1.4's RTL and pass on the patched RTL and on the
ECO's final netlist in gate simulation.

Result
------

Run E2 built the ECO and signed ``srs_top_eco`` off whole (SIGNOFF PASS):
16 spares wired, 34 nets rerouted, no cell added, removed, moved or
resized, and the masks to re-order are M1 to M5 and V1 to V4. The release
run R8 rebuilt release 1.4 and the ECO from a clean checkout and signed off
all three levels with the release bars. ``runs/E2.rst`` and ``runs/R8.rst``
give the details and the hashes.
