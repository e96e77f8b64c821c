Kamacite-SRS integration
========================

Kamacite-SRS searches each sounding reference signal occasion that you arm
over the register ring for the paths that arrive beyond the cyclic prefix. It
takes four antennas' samples on one AXI4-Stream input, correlates each symbol
with a reference spectrum by 2,048-point overlap-save FFTs, adds the power of
up to four repeated symbols and of the four antennas, and returns one report
per occasion on a second AXI4-Stream, with the leading edge that
cell-averaging CFAR finds. The block ``srs_top`` is built in ASAP7. It holds a
spine flat and four instances of the hardened partition ``srs_part``, one for
each antenna, with 58 SRAM macros, memory BIST and scan. This guide covers
release 1.6, the 1,228.8 MHz grade of release 1.5's function on new base
layers. The runs that sign off each
level are named in the table under Figures of the signed-off runs. The ports, registers and
report are described in the Kamacite-SRS interface document, and this guide
gives what you need to place and use the block in the chip.

Release 1.6
-----------

Release 1.6 runs ``clk`` at 1,228.8 MHz (813.8 ps), 40 times the sample
rate, with release 1.5's function, ports and registers. It drops into
release 1.5's floorplan: the die, the port places, the partition's outline
and its pin order are unchanged, while every cell and wire below them is
new. ``REVISION`` reads 1, as in release 1.5, so software cannot tell the two
grades apart; the part's marking and its speed test do.

The ``held`` register of ``REPORT_HELD`` and its synchronizer are ordinary
scan flops now, so the scan chains, their map and the MBIST map come from
this release's layouts, and test patterns must be made for its netlists.
The spare cells are placed anew at both levels, and the spare map follows.
The layouts use RVT and LVT cells only: SLVT was tried and bought nothing
(runs G2 and G2a). The sample and report port budgets are the mission's 400
and 480 ps, as before, and the budgets that are shares of the period follow
813.8 ps (Port budgets). The folded ``held`` register sits in the spine's
core chain 69 and its synchronizer in ring chain 80 (``doc/scan``).

Release 1.6 is not signed off. Runs P14 (the partition) and T17 (the top)
give SIGNOFF OPEN with every check passing but those that need a workload
at 813.8 ps, which the locked testbench cannot run: sign-off's power, its
static drop and its power goals. The drop of this grade is therefore not
known, and the figures under Figures of the signed-off runs are release
1.5's. ``make handoff`` writes this grade's hand-off views from the final
databases of runs G4 (partition) and G6 (top).

Release 1.5
-----------

Release 1.5 adds the ``REVISION`` register (index 0x002, metal revision 1)
and ``STATUS`` bit 7, ``REPORT_HELD``, which reads high while the block holds
a report, so that you can see a stalled consumer over the ring before a
report is dropped. The interface document gives both, with what they read
across each reset.

The change is metal only. Every cell of release 1.4's top keeps its master
and its place, fill included, and the partition is unchanged. Sixteen spare
cells of the spine, in three groups beside the report queue and the ring
node, are wired on M1 to M5 and V1 to V4; V5 and every mask above it are
release 1.4's. The ports, pins, die, power grid and clock tree are therefore
those of 1.4, and the clock tree gains three sinks, the spare flops that
the change uses. These flops have no reset and no scan: the scan chains and
their map are 1.4's, and the new logic is not reached by scan. Test patterns
made for release 1.4 must be made again for the 1.5 netlist, since
``ring_out[7]`` now captures a value from a flop outside the chains.

Release 1.2
-----------

Release 1.2 changes how the block takes a reference commit while the
reference is locked, during an occasion or a BIST run. The core accepts the
commit at once and holds its word until the reference is free, so the ring
stays open for the settings, ``DROP_COUNT``, the BIST fail registers and
``CTRL`` while the word waits. In release 1.1 the commit closed the register
path until the occasion's last multiply or until ``mbist_mode`` fell. The
software sequence is under Loading the reference, and the interface document
gives the full behaviour and what release 1.1 did.

The change is confined to the spine's core registers. The layout of
``srs_top`` is an ECO of release 1.1's final top. The changed logic is placed
in free sites beside the logic that it serves, with every other cell fixed,
and only the touched nets are routed again. The die, the ports and the
places of the four partitions are therefore those of release 1.1. The
partition ``srs_part`` and its views are unchanged. No register is added or
removed, so the scan chains and the clock tree keep their sinks.

Hand-off views
--------------

``make handoff`` builds both levels to GDS with their views, checks the pin
order tables against the final layouts, and gathers the views in
``build/handoff``, one folder a level (``srs_part`` and ``srs_top``). It
fails when the committed spare cell map (``doc/spare_cells.tsv``) does not
match the final layouts. ``make signoff`` runs it first and then signs off
both levels on what it built.

===================== ============================================ ==========================================
View                  Files                                        Contents
===================== ============================================ ==========================================
GDS                   ``srs_top.gds``, ``srs_part.gds``            final layout, the top with the partition
                                                                   merged in its four places
LEF                   ``srs_top.lef``, ``srs_part.lef``            abstract: outline, pins and blockages
Liberty               ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,   timing view of the SS, TT and FF corner
                      ``LEVEL_fast.lib``
Netlist               ``srs_top.v``, ``srs_part.v``                final netlist of the level, after fill
Parasitics            ``srs_top.spef``, ``srs_part.spef``          extracted wires of the level's own nets
Project constraints   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,     the constraints as the project keeps them
                      ``LEVEL_mbist.sdc``, ``LEVEL_ports.sdc``,
                      ``srs_derates.sdc``, and at the top
                      ``srs_top_crossings.sdc``
Hand-off constraints  ``LEVEL_MODE_CORNER.sdc``                    one file per mode and corner, every
                                                                   value resolved to a number
Scan chain map        ``scan_chains.tsv``                          chain, order and flop of every chain flop
MBIST map             the Memory BIST map page, in both folders    fail bit, macro, collar and controller of
                                                                   each of the 58 macros
Partition budgets     the Partition port budgets page, in both     each partition port group's budget split
                      folders                                      and its worst flat slack
Spare cell map        ``spare_cells.tsv``, in both folders         name, cell, x and y in um, and level of
                                                                   every spare cell
Pin order             ``srs_part_pins.tsv`` and                    port, direction, layer, edge and offset
                      ``srs_part_pins_mirrored.tsv`` (partition),  of every signal pin
                      ``srs_top_pins.tsv`` (top)
Checksums             ``SHA256SUMS``, beside the two folders       SHA-256 of every file in both folders
===================== ============================================ ==========================================

LEVEL stands for ``srs_top`` or ``srs_part``, MODE for ``func``, ``shift`` or
``mbist``, and CORNER for ``SS``, ``TT`` or ``FF``. You can check a copy of
the views with ``sha256sum -c SHA256SUMS`` in the folder that holds both level
folders.

The top's GDS holds the partition's GDS as one cell placed four times, and the
partition's vias carry its name so that they cannot meet the top's. Standard
cells are instances of the kit's own layout. The macros (``fakeram_256x128``
and ``fakeregfile_128x64``) have no layout in the kit and stay empty cells.

The LEF blocks every layer that the level uses over its whole area, its pins
excepted: M1 to M9 at the top and M1 to M6 in the partition. Every signal pin
is therefore reached from outside the edge.

Each Liberty view is written in a session of its own, with only its corner
loaded, behind the built clock tree and on the extracted wires. It is timed by
the functional constraints without input drivers and without case analysis,
so one view carries the arcs of every mode, the scan and BIST arcs included.
The top's views time each partition by the partition's view of the same
corner. Each view states the clock tree path from the ``clk`` and
``ring_clk`` pins to the level's registers, which your clock tree builder can
balance against.

The top's netlist instantiates ``srs_part`` as ``u_part_nw``, ``u_part_ne``,
``u_part_sw`` and ``u_part_se`` for antennas 0 to 3. For a flat view, link the
partition's netlist under each instance and read the partition's parasitics
under each. On ASAP7 one set of parasitics serves every corner.

The project constraints take the clock arrival at the level's registers from
the loaded layout through a procedure of the sign-off command, so they can be
read only where the project's timing scripts run. Use the hand-off
constraints everywhere else.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off constraints are the project's constraints of one level, mode and
corner as the timer holds them, written out by ``scripts/handoff_sdc.tcl``
with every value a number, in ps and fF. They source nothing and need no
layout database. ``make handoff-sdc`` writes them to ``build/handoff_sdc``, and
``make handoff`` copies them into the level folders.

The port delays of each clock count from its arrival at one register, the one
nearest the mean clock arrival of the level's own registers. The header of
each file names that register and gives its early and late arrival at the
file's corner. Each ``-max`` port delay holds the late arrival and each
``-min`` delay the early one, added at inputs and taken off at outputs, and
carries ``-network_latency_included``. Global derates are written as separate
cell and net derates, because some timers read an untyped derate differently.

Time each file on the level's routed netlist and parasitics with the Liberty
views of its corner alone, and at the top with the partition's view of the
same corner. Enable recovery, removal and clock gating checks. In shift, the
clock gates must pass the clock while their scan enable is held at 1. In
OpenSTA you must therefore remove the condition on the CLK to GCLK arc of the
kit's ICG cells, or every register behind a gate goes untimed in shift.

``make handoff-sdc-check`` times each level, mode and corner once under the
project's constraints and once under the hand-off constraints alone, on the
hand-off netlists, parasitics and views, and compares the worst slacks and the
slack at every port.

Placement and pin order
-----------------------

``srs_top`` has ports on its north and south edges only, all on the spine's
part of each edge. Two partitions lie on each side of the vertical spine, one
north and one south. ``u_part_ne`` and ``u_part_se`` are placed as drawn (R0),
and ``u_part_nw`` and ``u_part_sw`` are mirrored about the vertical axis (MY),
so that every partition's ports face the spine.

===== ================================================================ ===========
Edge  Ports, from west to east                                         Layers
===== ================================================================ ===========
North ``smp_tvalid``, ``smp_tready``, ``smp_tuser``, ``smp_tdata``     M5 and M7
South ``rpt_*``, ``ring_rst_n``, ``ring_clk``, ``ring_in``,            M5 and M7
      ``ring_out``, ``rst_n``, ``test_mode``, ``mbist_mode``,
      ``scan_en``, ``scan_in`` (highest index first, with ``clk``
      among them at the centre of the edge), ``scan_out``
===== ================================================================ ===========

Adjacent pins alternate between M5 and M7. Each pin order table is
tab-separated, with comment lines that begin with ``#``, and gives the port,
direction, layer, edge and the offset of the pin centre in um. The offset is
taken from the south end of the east and west edges and from the west end of
the north and south edges, with the origin at the lower-left corner of the
die. Supply pins are not listed.

The partition has every signal port on its west edge as drawn, on M4 and M6,
grouped from north to south as scan inputs, samples, commands, reset and gate
enable, reference data with ``clk`` at the middle of the edge, profile, BIST,
test controls and scan outputs. The partition pin table gives the ports as
drawn, which is how the east instances are placed. The mirrored table gives
them as ``u_part_nw`` and ``u_part_sw`` see them: on the east edge, at the
same offsets from the south end, with the drawn edge and offset beside them.

Clocks and insertion delay
--------------------------

``clk`` runs at 1,228.8 MHz (813.8 ps) in operation and in memory BIST in
release 1.6 (1,105.92 MHz, 904.2 ps, up to release 1.5), and
at 100 MHz (10,000 ps) in scan shift. ``ring_clk`` runs at 100 MHz in every
mode and is asynchronous to ``clk``. Every crossing between the two ends on a
two-flop synchronizer or on a word that a synchronized handshake holds, so
the two clocks can come from unrelated sources.

The top's tree runs up the spine from the ``clk`` pin and branches to the
four partition clock pins and to the spine's registers. Inside each partition
the tree starts at a root clock gate beside the clock pin. The top's tree is
balanced so that the spine's registers see nearly the same edge as the
partitions' registers. The insertion delay at the spine's registers is
therefore the trunk to the partition clock pins plus the partition's own
tree. The table under Figures of the signed-off runs gives both parts.

Every port delay counts from the mean arrival of its clock at the level's own
registers: the spine's at the top and the partition's in ``srs_part``. The
budgets therefore leave out the insertion delay, which changes with each
layout. If your tree brings the edge to your registers when the block's tree
brings it to the block's registers, your side of each path has the whole
budget. At the top the mean is taken over the spine's registers alone,
because the partitions are blocks there. ``ring_clk`` port delays count in
the same way from the ring node's registers.

The constraints derate cells and nets by 5% early and late, and the macros by
10%, because the macros have only a typical view. A port path shares no clock
path with its reference register, so it pays the derate on the whole
insertion delay, while a path inside the block pays on the unshared part
alone.

Port budgets
------------

The 400 ps and 480 ps budgets of the sample and report ports are the
mission's and did not scale with the clock in release 1.6, so the block's
side lost the 90.4 ps. A budget is the delay that your side of the path may
take outside the block,
counted from the reference edge above. The minimum delay is 0 on every port.
Every input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints.

=================================== ===== ============ =============== ========== =====
Ports                               Dir   Clock        func, mbist     shift      Load
=================================== ===== ============ =============== ========== =====
``smp_tdata``, ``smp_tvalid``,      in    ``clk``      400 ps          4,000 ps
``smp_tuser``
``smp_tready``                      out   ``clk``      400 ps          4,000 ps   4 fF
``rpt_tready``                      in    ``clk``      480 ps          4,000 ps
``rpt_tdata``, ``rpt_tvalid``,      out   ``clk``      480 ps          4,000 ps   10 fF
``rpt_tlast``
``ring_in``, ``ring_rst_n``         in    ``ring_clk`` 4,000 ps        4,000 ps
``ring_out``                        out   ``ring_clk`` 4,000 ps        4,000 ps   4 fF
``scan_in[79:0]``                   in    ``clk``      81 ps, static   4,000 ps
``scan_out[79:0]``                  out   ``clk``      81 ps, held low 4,000 ps   4 fF
``scan_in[81:80]``,                 both  ``ring_clk`` 4,000 ps        4,000 ps   4 fF
``scan_out[81:80]``
``test_mode``, ``mbist_mode``,      in    ``clk``      constant        4,000 ps
``scan_en``
``rst_n``                           in    none         813.8 ps bound  4,000 ps
=================================== ===== ============ =============== ========== =====

Outside shift the scan ports are static and keep a nominal budget of 81 ps,
a tenth of the period rounded down, only so that every endpoint stays
constrained. The last two
chains are the ring node's, on ``ring_clk``, and keep the ring's budget. The
crossings and the two resets carry the block's only exceptions: each is a
``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold``.

============================ =================== =============
Paths                        Bound, func, mbist  Bound, shift
============================ =================== =============
``clk`` to ``ring_clk``      10,000 ps           10,000 ps
``ring_clk`` to ``clk``      813.8 ps            10,000 ps
``rst_n``                    813.8 ps            10,000 ps
``ring_rst_n``               10,000 ps           10,000 ps
============================ =================== =============

Partition budgets
~~~~~~~~~~~~~~~~~

Each port of ``srs_part`` splits the period between the spine and the
partition, counted from the mean clock arrival at the partition's
registers. The Partition port budgets page gives every group with the worst
flat slack through it. In short:

=================================================== ===== =============== ================
Ports                                               Dir   Spine's share   Partition's share
=================================================== ===== =============== ================
``rst_n``, ``smp_*``, ``cmd_*``, ``ref_*``,         in    366.2 ps (45%)  447.6 ps (55%)
``bist_start``, ``scan_in*``
``prof_*``, ``bist_done``, ``bist_fail*``           out   366.2 ps (45%)  447.6 ps (55%)
``cg_en``                                           in    244.1 ps (30%)  569.7 ps (70%)
every port but the test controls, in shift          both  4,000 ps (40%)  6,000 ps (60%)
=================================================== ===== =============== ================

``cg_en`` gets a smaller share because it is captured at the root clock gate,
a tree's latency before the partition's registers. ``scan_en``, ``test_mode``
and ``mbist_mode`` are constant in every mode, and ``scan_out*`` is held low
outside shift, so they carry no budget there.

Resets
------

Each reset acts from the second edge of its own clock after it falls, and is
released through a synchronizer. Each must stay low for its minimum length
with both clocks running.

============== ====================== ==================================================
Reset          Minimum length         After release
============== ====================== ==================================================
``rst_n``      128 ``clk`` cycles     ``smp_tready`` rises at the fourth ``clk`` edge
                                      after ``rst_n`` rises, so the first beat is
                                      taken at the fifth
``ring_rst_n`` 8 ``ring_clk`` cycles  the ring node accepts requests no later than 4
                                      ``ring_clk`` cycles after the later of the two
                                      resets rises
============== ====================== ==================================================

``smp_tready`` and ``rpt_tvalid`` are low from the second ``clk`` edge after
``rst_n`` falls until the reset ends, and undefined before that edge at
power-up. What each reset clears is given in the interface document, section
Resets.

In release 1.2 a held reference word survives either reset alone and is
written after it, and ``REF_ADDR`` keeps the held word's address through a
core reset. Only both resets low at the same time, as at power-up, drop the
word and return ``REF_ADDR`` to zero. Write ``REF_ADDR`` before you load the
reference after any reset.

Power feed
----------

The block has VDD and VSS only. The supply enters through flip-chip bumps on
a 40 um grid, VDD and VSS in a checkerboard, 5 columns by 8 rows on the die.
Each bump is taken as a pad 16 um wide that feeds every M9 strap of its net
lying wholly under it, at points every 2 um along each covered strap. The
top's power grid step places the bump columns, shifting a column by less than
one M9 pitch where that gives a pad more straps, and writes the feed points
to ``build/srs_top/bumps.tsv``. The ``[power]`` sources of the top's sign-off
configuration are those points, and ``make power-sources-check``, which
``make signoff`` runs, fails when they differ from the power grid's. The drop
figures hold for these feed points only, so the chip's bumps over the block
must match them, or the drop must be judged again with your feed points.

Under the bumps, M9 straps of 1.9 um at 6.4 um and M8 straps of 1.9 um at
8 um carry the current sideways. M7 straps of 0.544 um at 5.4 um join the
partitions' M6 supply pins. The static drop allowed per rail is 2.5% in all,
split between the two levels:

========= ====== ==================================
Level     Budget Judged from
========= ====== ==================================
Top       1.5%   the bump feed points
Partition 1.0%   the partition's M6 supply pins
Block     2.5%   the bump feed points
========= ====== ==================================

A cell in a partition sees the top's drop at its partition's supply pins plus
the partition's own drop, so the two budgets add up to the limit of the
block. The measured drops are in the table under Figures of the signed-off
runs.

Loading the reference
---------------------

The reference spectrum is 512 words, each loaded into ``REF_DATA0`` to
``REF_DATA7`` and then committed to the word at ``REF_ADDR``. Between
occasions every commit is written at once. During an occasion the core holds
one committed word until the occasion's last multiply, so you can load the
first word of the next occasion's reference early and keep the ring free:

==== =========================================== ================= ==============================
Step Action                                      Ring beat         Done when
==== =========================================== ================= ==============================
1    Write ``REF_ADDR`` (0x018) with the first   ``0xCAC180000``   the beat returns with
     word's address, in ``DATA``.                plus the address  ``ACCEPT`` set
2    Write ``REF_DATA0`` to ``REF_DATA7``        ``0xCAC080000``   each beat returns with
     (0x008 to 0x00F) with the first word.       to                ``ACCEPT`` set
                                                 ``0xCAC0F0000``,
                                                 data in ``DATA``
3    Write ``REF_COMMIT`` (0x019).               ``0xCAC190000``   the beat returns with
                                                                   ``ACCEPT`` set, and the word
                                                                   is held (``REF_PENDING``)
4    Write ``REF_DATA0`` to ``REF_DATA7`` with   as in step 2      each beat returns with
     the second word. Use the other registers                      ``ACCEPT`` set
     as usual, for example the next occasion's
     settings.
5    Read ``STATUS`` (0x001).                    ``0x8AC010000``   ``REF_PENDING`` (bit 2) reads
                                                                   0, after the occasion's last
                                                                   multiply
6    Write ``REF_COMMIT``, then load and commit  as in steps 2     all 512 words are committed,
     each remaining word.                        and 3             before the next ``ARM``
==== =========================================== ================= ==============================

``REF_ADDR`` and ``REF_COMMIT`` are core registers, so the first beat of each
returns unaccepted and you send the same beat again until it returns accepted.
Write ``REF_ADDR`` only while no word is held. A ``REF_COMMIT`` or
``REF_ADDR`` write sent while a word is held is not lost, but its transfer
stays open until the held word is written, and every other core register
access waits behind it, as behind a locked commit in release 1.1. The
interface document gives how long the 512 words take.

Memory BIST
-----------

Five controllers, one in each partition for its 14 macros and one in the
spine for the two reference macros, run March C- with a solid and a
checkerboard background on all 58 macros in parallel, at the full ``clk``
rate. You run it over the register ring, with the block as node ``0x2B``:

==== =========================================== ================ ==============================
Step Action                                      Ring beat        Done when
==== =========================================== ================ ==============================
1    Set ``mbist_mode`` high and keep it high.
2    Write ``CTRL`` (0x010) with ``MBIST_START`` ``0xCAC100002``  the beat returns with
     (bit 1).                                                     ``ACCEPT`` set
3    Read ``STATUS`` (0x001).                    ``0x8AC010000``  ``MBIST_DONE`` (bit 3) is set,
                                                                  and ``MBIST_FAIL`` (bit 4)
                                                                  then shows whether any macro
                                                                  failed
4    Read ``MBIST_FAIL0`` to ``MBIST_FAIL3``     ``0x8AC200000``  each beat returns with
     (0x020 to 0x023).                           to               ``ACCEPT`` set
                                                 ``0x8AC230000``
5    Set ``mbist_mode`` low.
==== =========================================== ================ ==============================

``CTRL`` and the fail registers are core registers. The first request to one
starts a transfer to the ``clk`` domain and returns unaccepted, so send the
same beat again until it returns accepted. ``STATUS`` is a ring register and
answers at once. ``MBIST_DONE`` rises within 6,000 ``clk`` cycles of the start
(about 5.4 us, or 543 ``ring_clk`` cycles), and the fail registers are stable
before it rises. The table of figures gives the run time that the bench
measured.

Bit b of ``MBIST_FAILn`` is fail bit 16n + b, and ``MBIST_FAIL3`` holds fail
bits 48 to 57 in bits 9:0. A set bit means that its macro failed the last run.
The Memory BIST map gives, for each fail bit, the antenna, the macro, its master,
instance and collar, and the controller. Antenna a (``u_part_nw``,
``u_part_ne``, ``u_part_sw``, ``u_part_se`` for a = 0 to 3) owns fail bits 14a
to 14a + 13, and bits 56 and 57 are the spine's reference macros.

A start during a run, or with ``mbist_mode`` low, is ignored, and a start
clears ``MBIST_DONE`` and every fail bit. ``rst_n`` clears the results too.
While ``mbist_mode`` is high, an ``ARM`` is refused, and a ``REF_COMMIT`` is
accepted but its word is held until ``mbist_mode`` falls. The fail registers
stay readable while the word is held. The March test writes every address of
every macro, the reference store's included, so write the reference spectrum
again after a BIST run before you arm an occasion.

Scan test
---------

Hold ``test_mode`` high for the whole test, which holds every clock gate
open, and keep ``mbist_mode`` low. Hold ``scan_en`` high while you shift.
Shift runs at 100 MHz on both ``clk`` and ``ring_clk``. The block has
``TOP_SCAN_CHAINS`` chains, 82 in all, in this order:

================= ================================= ============ =========
Scan ports        Chains                            Clock        Map
================= ================================= ============ =========
16a to 16a + 15   chains 0 to 15 of antenna a's     ``clk``      partition
                  partition, a = 0 to 3
                  (``u_part_nw``, ``u_part_ne``,
                  ``u_part_sw``, ``u_part_se``)
64 to 79          the spine's 16 core chains        ``clk``      top
80 and 81         the ring node's chains            ``ring_clk`` top
================= ================================= ============ =========

Every chain holds at most 400 flops and lies inside one partition or the
spine. Scan port 16a + c of a partition chain runs straight to pin
``scan_in[c]`` of its partition, and the partition's map, with its flop names
under the instance, holds for all four instances. In a map, order 0 is the
flop that ``scan_in`` drives, and the highest order drives ``scan_out``. The
number of rows of a chain is its length L. The retiming flops of the reset
synchronizers, the report queue's ``held`` register and the two stages of
``STATUS`` bit 7's synchronizer are scan flops in these chains.

The ASAP7 scan flop (SDFH) has only an inverted output, so every flop passes
its bit on inverted. A bit that enters ``scan_in[k]`` leaves ``scan_out[k]``
L shift cycles later, inverted if L is odd. To load a value into the flop of
order i, shift it in inverted if i is odd. The value of the flop of order i
leaves ``scan_out`` inverted if L - i is odd.

The last flop of every chain drives its scan output through an AND gate with
``test_mode``, so every ``scan_out`` is low while ``test_mode`` is low.

Spare cells
-----------

From release 1.3, both levels carry spare cells in their base layers, so
that a late fix can be made in the metal layers alone. The partition holds
34 groups and the top's spine 40, each of eight cells: a NAND2, a NOR2, an
inverter, an AO21, a mux made of an AO22 and its select inverter, a flop,
and a tie cell that holds every input of the group low. Every output is
open, and the spare flops are in no scan chain. Release 1.5 wired sixteen of
the spine's spares (groups 05, 21 and 22); the map marks them in its column
``use`` as ``wired``, and every other spare as ``free``. The floorplan document gives
the cells, the count and how the groups are spread.

The spare cell map gives each spare cell by name, with its cell, its place in
um and its level. A partition row gives the place in the partition as drawn,
and a top row the place on the die. The partition's groups lie in each of
its four instances, mirrored about the vertical axis in ``u_part_nw`` and
``u_part_sw`` as their pins are.

Figures of the signed-off runs
------------------------------

The figures below depend on the layout and change when a level is rebuilt.
They are release 1.1's. Run P11 signed off the partition and run T13 the top,
and the release run R3 rebuilt both from a clean checkout and signed them off
again with the release bars. The partition is the same in release 1.2, while
the figures of the 1.2 top's ECO layout are not in the table yet. The
breakdown of the partition's clock latency and the derate costs were traced on
run T9's top (run K1), before the leading-edge rules were added.

===================================================== ================================ ========
Figure                                                Value                            Run
===================================================== ================================ ========
Whole sign-off, partition and top                     SIGNOFF PASS, both               P11, T13
Die of ``srs_top``                                    237.600 by 354.24 um             T13
Die of ``srs_part``                                   100.818 by 172.8 um              P11
Worst setup at SS, hold at FF, ``srs_part``           +37.22 ps, +9.99 ps              P11
Worst setup at SS, hold at FF, ``srs_top``            +46.33 ps, +13.23 ps             T13
``clk`` mean latency at the spine's registers, SS     451 ps                           T13
Spine register skew and port skew, SS                 23.9 ps and 17.4 ps              T13
``clk`` at the four partition pins, SS and FF         238.6 to 240.0 ps, 141.4 to      T13
                                                      142.7 ps, slew 22.1 to 22.9 ps
                                                      at SS
``clk`` latency inside the partition, SS              about 277 ps                     K1 (T9)
Setup lost to the clock derates, worst input path, SS 47.9 ps                          K1 (T9)
Static drop on VDD, partition plus top                0.36% + 1.08% = 1.44%            P11, T13
Static drop on VSS, partition plus top                0.55% + 1.43% = 1.98%            P11, T13
Power on the workload, ``srs_top``                    306.1 mW, of which 301.4 mW are  T13
                                                      the macros' estimates
Memory BIST of all 58 macros                          5,177 ``clk`` cycles             T13
Search of the last symbol, worst bench case           36,272 ``clk`` cycles            T13
Longest scan chain, partition and spine               227 and 376 flops                T13
===================================================== ================================ ========

The four partition clock pins are fed from an H of their own, so they
arrive within 5 ps of each other at both corners, and every partition
meets the clock edge that its own constraints assume to within 1.4 ps.
``rpt_tready`` reaches only the 68 registers of the report's output stage;
its worst flat setup slack at SS is 49.8 ps within the 480 ps budget (run
T13).

Known limits
------------

The leading-edge rules cannot tell every case apart. The specification lists
them in its section What the rules cannot tell apart:

- With one butterfly unit the profile ends at lag 1,023, and the copy rule is
  not applied.
- The copy rule assumes that the occasion's first symbol is the first that the
  UE sends. Otherwise a path beyond lag 1,023 can be reported at its block-0
  copy.
- Two paths exactly D apart, whose powers happen to match the image ratio, are
  taken as one path and its image.
- A weaker path within W + G lags before a stronger one can be masked or
  merged into its run, as in any cell-averaging CFAR.
- At a high SNR the sidelobes of a strong path can cross the threshold ahead
  of it and are reported as paths. With one symbol and a path beyond lag
  1,023 whose peak stands 1,400 to 4,700 times over the mean noise, this
  happened in 12 of 90 model cases. A block-0 sidelobe of such a path that
  crosses as a second run is moved to block 1, and where it lands on a
  block-1 sidelobe before the path it is reported there.
- A comb path is judged only while its own lag exceeds 4 F(v) / E(v) times
  the mean noise (about 41 for one symbol at delay 300), and below that its
  strongest replica is reported. With eight replicas noise can choose the
  replica before a path.
- With a comb, a path in a class other than the candidate's is found only as
  a second run.
- A path whose own lag carries less than the noise is found from its image
  only where the image is the strongest member of its class.
- With prefixes that differ within the occasion, the rules take the offset of
  72, and the images split between two offsets.
- A block-0 path and a later path in the same replica class of block 1 are
  told apart where the block-0 path is judged against its image. Where its
  strongest replica stands in for it, or, with two or more symbols, where
  the later path lies exactly at its copy (1,096 samples later), the later
  path can be reported. In the model's sweep of such cases (comb 2, 4 or
  8, one or two symbols, 40 cases each), 25 and 34 report the block-0
  path.
- With one symbol, a block-0 path that holds no more than four times what a
  later path's prefix echo could put at its lags (14 to 18 dB below a later
  path at its copy lag) is taken for that echo. A block-0 path's image that
  the rules take as a path can be kept where a later path lies 1,024
  samples after the block-0 path, and a path at delay 2,000 to 2,040 can be
  reported at its echo. A block-0 second run that holds no more than 128
  times a sidelobe of the first path's part in block 0 is taken for such a
  sidelobe and can be moved by a later path at its copy lag.

The kit's macros have a typical Liberty view only, used at every corner with
a derate of 10%. Their power is the specification's estimate (6.0 mW for
``fakeram_256x128`` and 3.0 mW for ``fakeregfile_128x64``), so the power and
drop figures are estimates. The macros have no layout, and sign-off takes
them as black boxes.

The sign-off's DRC runs on windows that it draws by a seed: 40 of the
partition's 198 and 173 of the top's 864 in each run. Four more draws of each
level (seeds 2 to 5) passed in run R1. How many distinct windows the draws
covered together was not counted.

The top's Liberty views leave out the clock-to-clock and reset-port
exceptions of the crossings, so those arcs are timed as full single-cycle
paths, which is the tighter reading. The hand-off constraints keep the
exceptions.

At an output, the hand-off constraints take the reference register's late
arrival off the ``-max`` delay and its early arrival off the ``-min`` delay,
as the timer read the project's constraints in sign-off. A capture edge is
usually taken early for setup and late for hold, so this reading is the
timer's and not the tighter one.

No mode of the constraints holds ``test_mode`` high with ``scan_en`` low, so a
capture cycle in test mode is not timed, and the project's scan check shifts
without capture.
