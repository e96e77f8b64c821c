Floorplan, clocking and power
=============================

Kamacite-SRS is laid out as one hardened partition (``srs_part``), placed four
times round a vertical spine that the top level (``srs_top``) holds flat. This
document gives the outlines and how they are derived, the clock and supply
plan, the port budgets that the constraints carry, the scan plan, and the
steps from placement to GDS. The figures come from the runs named beside them,
which are listed in ``runs/runs.csv``. The flow's settings are in
``flow/part/settings.tcl`` and ``flow/top/settings.tcl``, and the tools that
run each step are listed in ``tools/README.rst``.

Partition
---------

The partition is drawn as the east instance of the top, so its spine-facing
edge is the west edge. Every port lies on that edge, on M4 and M6, and every
macro column faces the logic channel that uses it.

.. image:: images/srs_part_routed.png
   :width: 45%

The picture shows the final partition of run P12 (release 1.3) without its M5 and M6 wires
and straps.

From west to east the partition holds these columns:

============= ================================ =============== ===============
Column        Contents                         Orientation     Width (run P7)
============= ================================ =============== ===============
IO            port registers, accumulator add  logic channel   7.560 um
              and square logic
ACC           accumulator macros 0 (north)     R0, pins west   16.72 um
              and 1 (south)
B0 to B3      FFT banks 0 to 3, north to south MY, pins east   8.36 um
FFT           butterflies, crossbars, twiddles logic channel   16.578 um
B4 to B7      FFT banks 4 to 7, north to south R0, pins west   8.36 um
RING0, RING2  ring macros 0 (north) and 2      MY, pins east   16.72 um
Window        window assembly and ring writer  logic channel   6.048 um
RING1, RING3  ring macros 1 (north) and 3      R0, pins west   16.72 um
============= ================================ =============== ===============

A column of two macros lies flush with the north and south edges, because
short rows between a macro and the die edge would get no tap. The FFT banks
are stacked at mid-height, where the reference port enters, with one halo
between neighbours. Every macro has a keep-out of 0.54 um (two rows): a hard
placement blockage that belongs to the macro, and rows cut back by the same
margin. Two macro columns side by side share one keep-out. Each macro is
placed so that an M5 track runs half a pitch outside its pin edge: the router
then enters every M4 pin from outside the macro, clear of the ends of the
macro's own M4 rails.

Outline
~~~~~~~

The height is fixed at 640 rows of 0.27 um, 172.8 um, so that two ACC or ring
macros (84 um each) stack in one column. The width follows from the starting
utilization, measured as the standard-cell area of the scan netlist over the
core area less the macro area:

.. math::

   W = \frac{A_\mathrm{cells} / 0.53 + A_\mathrm{macros}}{172.8\ \mathrm{um}}

The scan netlist's cell area counts every flop with the area of its scan twin.
The macros are six fakeram_256x128 (16.72 by 84 um) and eight
fakeregfile_128x64 (8.36 by 33.6 um), 10,674 um\ :sup:`2` in all. Runs P7
and P9 gave 3,575 um\ :sup:`2` of cells and so a width of 100.818 um, rounded
up to the 0.054 um site, a die of 17,421 um\ :sup:`2`. The check of the
placed partition measured 52.99% (run C2). Release 1.3's clock gates took
out the load enables of the gated registers, and the scan netlist fell 2.5%
to 3,487 um\ :sup:`2`, so the outline was derived again: 99.9 by 172.8 um,
a die of 17,263 um\ :sup:`2`, under the 17,422 um\ :sup:`2` ceiling of the
specification. The top's die follows at 235.764 by 354.24 um.

The logic channels share the width that the macros and keep-outs leave, as
25%, 55% and 20% for the IO, FFT and window channels. The floorplan is drawn
again from the netlist on every run, so the outline follows the RTL until it
is frozen and then becomes a limit. The RTL was frozen at commit e7f00af,
with an outline of 100.818 by 172.8 um; a change that moves the scan
netlist's cell area by more than 1% derives it again, as release 1.3 did.

Ports
~~~~~

The ports are grouped as the spine sends and takes them, from north to south:
scan inputs, samples, commands, reset and gate enable, reference data,
profile, BIST, test controls and scan outputs. ``clk`` sits exactly at the
middle of the edge, inside the reference group, so that the four partition
clock pins and the four reference paths of the top have one length. Ports
are 0.384 um apart, with 2 um between groups, and alternate between M4 and
M6. A port that would fall beside an M6 supply strap goes on M4 instead,
because the strap would leave the router no way to reach it.

The partition's abstract blocks every layer from M1 to M6 over its whole
area, its ports excepted, so the top routes only M7 over a partition and
reaches each port from outside the edge.

Top
---

Two partitions lie on each side of the spine. ``u_part_ne`` and
``u_part_se`` are placed as drawn (R0), and ``u_part_nw`` and ``u_part_sw``
are mirrored about the vertical axis (MY), so every partition's ports face
the spine.

.. image:: images/srs_top_routed.png
   :width: 45%

The picture shows the final top of run T14 (release 1.3), the partitions as their
abstracts, without the wires and straps from M5 up.

================================= ============================================
Item                              Size (run T13)
================================= ============================================
Die                               235.764 by 354.24 um (237.600 until release 1.2)
Partitions                        100.818 by 172.8 um each
Channel between north and south   8.64 um (32 rows)
Spine                             35.964 um, from x 100.818 to 136.782 um
Reference macros                  stacked at the die's vertical centre, in the
                                  middle of the spine, pins west (R0)
================================= ============================================

The spine's east edge is rounded down to a site, never up. The router's
0.57 um gcells start at x = 0, and a partition's abstract blocks M1 to M6 over
its whole outline, ports included. With the east partitions at x 136.836 um,
the gcell column that holds their clock ports lay 94% under that blockage, the
router closed it on M2 to M6, and the clock branches to ``u_part_ne`` and
``u_part_se`` ran about 170 um round through the channel on M7 (runs K1 and
T12). At x 136.782 um the ports reach into a gcell that lies wholly in the
spine. The route stage stops when a partition clock branch is guided more
than twice its pins' spread plus 20 um, so a change of the grid cannot bring
the detour back unseen.

After global placement, the reference store's read registers that lie
outside the strip between the west partitions' edge and the reference
macros' pins are moved into it, and detailed placement legalizes them. The
broadcast to the west partitions otherwise pulls some of them into the
channel: in run T13 15 stood there, one 26.4 um from the macros' pins
against the 20 um that the targets check allows. An inclusive region over
the strip was tried first and left global routing with overflow.

The channel is 32 rows so that the north partitions start at
y = 181.44 um, a multiple of 0.192 um. The top's M4 tracks (0.048 um pitch)
and M6 tracks (0.064 um pitch) then pass over the partition's ports as they
pass over them inside it. With a channel of 40 rows (10.8 um) the north
partitions' 76 M6 ports lay between the top's tracks and the router found no
way into them (run T5). The floorplan stops on a partition that starts off
the tracks of a layer that its ports use.

The sample ports enter the north edge of the spine. The reports, the ring,
the scan and test ports and the resets leave the south edge, with ``clk`` at
its centre. Ports alternate between M5 and M7 at 0.096 um. Each partition
has a keep-out of 1.08 um at the top, and the rows are cut back by that much
round every block so that no end cap lies in a keep-out.

Clocks
------

``clk`` enters at the south centre of the spine. The top's tree runs up the
spine to the spine's own registers, and is balanced to the partitions'
insertion delay as their timing views give it. Inside a partition, the tree
starts at the root clock gate beside the clock pin. Each macro's clock gate
hangs on the register tree. In the spine, the CFAR's own clock gate drives a
subtree for its registers, which the tree builder balances with the rest.

The four partition clock pins sit at the middle of each spine-facing edge, two
at y 86.4 um and two at y 267.9 um. The tree builder clustered them unevenly
(one leaf buffer for the north pair, one each in the south), which left the
pins 13 ps apart at the slow corner. After the tree is built, the clock stage
therefore feeds them from an H of their own: two BUFx16f trunk buffers,
mirrored about the row boundary nearest the die's centre line, each drive a
BUFx12f in their row, and each of those drives the row's two pins over 18
um. The H hangs on the last tree buffer that all four pins shared, and the
leaf buffers that drove only partition pins are removed. Each half has a
trunk net of its own, routed on M6 and M7 with double spacing, as are the
tree's upper nets. With one trunk net for both rows the router chose where
the halves parted, 5.7 um north of the centre line in run R5, which left the
south pair 7.7 ps late at the slow corner. The four pins now see the same
cells, wire lengths and layers, and the own check ``make clock-pins`` holds
them within 5 ps at the slow and the fast corner.

Both trees are built with BUFx4, BUFx8 and BUFx12f, a BUFx16f root and a skew
bound of 30 ps, with clock wires priced on M5. No register sits behind a
delay buffer placed by hand.

=========================== ============== ============== ==============
Figure (sign-off, slow)     Partition (P9) Top (T12)      Top (T13)
=========================== ============== ============== ==============
Mean latency at registers   279 ps         509 ps         451 ps
Skew                        18.8 ps        53.4 ps        23.9 ps
Port skew                   8.4 ps         41.6 ps        17.4 ps
Partition pins, spread      n/a            41.8 ps        1.4 ps
=========================== ============== ============== ==============

Run T12 clocked the report queue one buffer late to meet ``rpt_tready``,
which raised the skew; release 1.1 registers that port's ready instead.

``ring_clk`` clocks only the ring node, the register file and their
synchronizers, which have their own scan chains. Its tree had a latency of
265 to 272 ps in run T7 (flow estimate).

Modes and constraints
---------------------

Each level has one constraint file for each mode. All are in ps and fF.

====== =========== ========= ============ ======= ==========
Mode   test_mode   scan_en   mbist_mode   clk     ring_clk
====== =========== ========= ============ ======= ==========
func   0           0         0            904.2   10,000
shift  1           1         0            10,000  10,000
mbist  0           0         1            904.2   10,000
====== =========== ========= ============ ======= ==========

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The macros have only one typical view for
every corner, so they are derated by 10%. Every input is driven by
BUFx4_ASAP7_75t_R, and every output loads 4 fF, the report outputs 10 fF.

Outside shift the scan outputs are held low by ``test_mode`` and need no
exception. The scan inputs keep a budget in every mode, because a false path
would leave the first flop of each chain an unconstrained endpoint. At the top
the scan ports are static outside shift, and they keep a nominal budget of
90 ps, a tenth of the period, only so that every endpoint stays constrained.
The last two scan ports are the ring node's chains, on ``ring_clk``, and keep
the ring's budget.

The top's only exceptions bound the asynchronous paths:

============================ =========== =====================================
Paths                        Bound       Reason
============================ =========== =====================================
``clk`` to ``ring_clk``      10,000 ps   one ring_clk period, the least time
                                         the ring side's synchronizer takes
``ring_clk`` to ``clk``      904.2 ps    one clk period, the least time before
                                         the clk side takes a held word
``rst_n``                    904.2 ps    released through its synchronizer
``ring_rst_n``               10,000 ps   released through its synchronizers
============================ =========== =====================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold``. In shift the clk bounds are 10,000 ps. No path of a
memory collar carries an exception in any mode, and there is no multicycle
path.

Port budgets
------------

Port delays count from the mean clock arrival at the level's own registers.
The top's budgets are the specification's: ``smp_*`` 400 ps and ``rpt_*``
480 ps in func and mbist, ``ring_*`` 4,000 ps in every mode, and every port
4,000 ps in shift.

The partition's inputs come from spine output registers, and its outputs go
to spine input registers, so each crossing of the channel is split between
the spine and the partition:

============================= ============= ========= =========================
Ports                         Direction     Budget    Left inside the partition
============================= ============= ========= =========================
``rst_n``, ``smp_*``,         in            45%       497 ps, less 27 ps of
``cmd_*``, ``ref_*``,                       (407 ps)  uncertainty and the setup
``bist_start``, ``scan_in``                           of the input register
``prof_*``, ``bist_done``,    out           45%       497 ps from the clock to
``bist_fail``                               (407 ps)  the port
``cg_en``                     in            30%       633 ps to the root gate,
                                            (271 ps)  less the partition's mean
                                                      clock latency
All ports                     in and out    40% of    6,000 ps
                              (shift)       10 ns
============================= ============= ========= =========================

The spine's share of a data port is the clock-to-output of its register
(about 80 ps at SS), an output buffer and up to 40 um of channel wire, about
200 ps in all. The 407 ps budget leaves the rest for the placement of the
spine registers along the spine and for the skew between the spine's leaves
and the partition's. The partition registers every input and output in its IO
strip beside the ports, so its share needs under 100 ps.

The root clock gate's enable is launched by a spine register beside the
partition's clock pin, about 100 ps away, but it is captured at the root of
the partition's tree, a tree's latency before the partition's registers. The
smaller budget of 30% keeps room for a latency of up to about 350 ps.

The same budgets stand as the partition's port entries in its sign-off
configuration.

Power
-----

VDD and VSS only. Inside a partition:

====== ======== ========= ========== ==========================================
Layer  Width    Pitch     Direction  Use
====== ======== ========= ========== ==========================================
M1     0.018    row       H          rails
M2     0.018    row       H          rails over the M1 rails
M3     0.090    5.4       V          straps for the cells
M5     0.120    5.4       V          straps, joining the macros' M4 rails
M6     0.288    5.4       H          straps, the partition's supply pins
====== ======== ========= ========== ==========================================

The macros' M4 rails (0.096 um tall) are joined to the M5 straps by the
kit's single-cut via. A via array as tall as a rail leaves an M4 pad of four
times M4's least width, which the kit's rule M4.W.3 forbids, and since the
macros have no layout, nothing merges the pad into a rail (run T7).

The top builds the same grid for the spine's cells and adds a mesh over the
whole die: M7 straps of 0.544 um at 5.4 um, which join the partitions' M6
pins, and M8 straps of 1.9 um at 8 um and M9 straps of 1.9 um at 6.4 um,
which carry power only. M8 and M9 stay under the kit's largest width of
2 um. They carry most of the current sideways to the partitions, at
0.4 ohm a square, so they are as wide as the rules allow.

The supply enters through flip-chip bumps on a 40 um grid, VDD and VSS in a
checkerboard: 5 columns by 8 rows on the die of run T8. Each bump is taken as
a pad 16 um wide that touches every M9 strap of its net lying wholly under
it. At the M9 pitch of 6.4 um every pad covers at least two straps of its
own net, whichever net it carries; at the first pitch of 10 um a VDD pad
covered one and a VSS pad two. The power grid step would shift the bump
columns by less than one M9 pitch where that gave a pad fewer straps, and
writes the feed points, every 2 um along each
covered strap, to ``build/srs_top/bumps.tsv`` and as the drop analysis reads
them to ``build/srs_top/power_sources.toml``. The ``[power]`` sources of the
top's sign-off configuration are those points: write them in again whenever
the die changes.

The static drop allowed per rail is 2.5%: 1.0% inside a partition, judged from
its M6 pins, and 1.5% at the top, judged from the bumps. Run P8 measured
0.55% (3.86 mV) inside the partition, on a power of 72.3 mW of which 64.9 mW
are the macros' estimates. The top's figures are in the run records of T7
and T8.

Scan
----

Flops are swapped for their scan twins after the floorplan: DFFHQNx1 to x3
become SDFHx1 to x3, which keep D, CLK and QN, so every chain inverts at
each flop. The reset synchronizers' flops have an asynchronous clear and no
scan twin, and stay out of the chains. After a first global placement the
flops are stitched by place. The flops behind each clock gate, or on the
tree's root, are kept together, and these groups follow one another by the
place of their flops' centre along bands of 40 rows, west to east and back.
Within a group the flops are ordered along the same bands. The order is cut
into equal chains, and each chain is turned to end at its west end near the
ports. The last flop of a chain drives the scan output through an AND2 with
``test_mode``. No chain ends on a synchronizer's first stage.

Keeping a clock gate's flops together keeps most shift paths on one leaf of
the tree, where they need no hold buffer. In release 1.2, whose chains
followed the bands alone, 1,142 of the top's 1,559 hold-buffered endpoints
were scan inputs, and every one of them lay between flops on different
leaves (run B1).

================== ======== ========= ====================================
Level              Chains   Flops     Longest chain
================== ======== ========= ====================================
Partition (P7)     16       3,624     227
Spine, clk (T11)   16       5,943     372

Spine, ring_clk    2        392       196
(T11)
================== ======== ========= ====================================

Each partition's chains end inside it, and the top's scan ports of the
partition chains run straight to the partition pins. The chain map of each
level (chain, order, flop) is written by the stitch step as
``build/srs_part/scan_chains.tsv`` and ``build/srs_top/scan_chains.tsv``.

``scan_en``, ``test_mode`` and ``mbist_mode`` are constant in every mode, so
the timer prices no wire on their nets and the repair would leave each as one
net. Detailed placement therefore lifts their case analysis for its port
buffers and its repair, which gives each a buffer tree, and then reads the
modes again. Without that, ``test_mode`` reached the partition's 23 clock
gates with a slew of 0.57 ns against the limit of 0.32 ns (run P6).

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a late
fix can be made in the metal layers alone. Each group holds seven RVT cells
and one tie cell, all named ``spare_<group>_<kind>`` with a two-digit group
number:

============== ======================== ========================================
Kind           Cell                     Use
============== ======================== ========================================
``nand2``      NAND2x1_ASAP7_75t_R      NAND
``nor2``       NOR2x1_ASAP7_75t_R       NOR
``inv``        INVx1_ASAP7_75t_R        inverter
``ao21``       AO21x1_ASAP7_75t_R       AND-OR
``mux``        AO22x1_ASAP7_75t_R       2:1 mux, with ``mux_select``
``mux_select`` INVx1_ASAP7_75t_R        select inverter of the mux
``dff``        DFFHQNx1_ASAP7_75t_R     flop
``tie``        TIELOx1_ASAP7_75t_R      holds every input of the group low
============== ======================== ========================================

The ASAP7 library has no mux cell, so the mux is an AO22x1 whose A2 and B2
pins take the select and its complement from ``mux_select``. Each gate is the
smallest drive that the flow's dont-use list leaves, because the x1p5 and xp
sizes are barred.

The spare cells make about 1% of each level's logic. The scan-swapped
layouts hold 23,970 logic cells in the partition and 27,761 in the spine,
taps and macros not counted. With seven spare cells a group, the partition
then gets 34.2 groups and the spine 39.7, rounded to 34 and 40. The mean
spacing of the groups follows from the area of the level's rows:

.. math::

   N = \frac{0.01\,N_\mathrm{logic}}{7}, \qquad
   d = \sqrt{\frac{A_\mathrm{rows}}{N}}


============ ======== ============= =========== ===================== =============
Level        Groups   Beside        Spare cells Row area              Spacing *d*
============ ======== ============= =========== ===================== =============
Partition    34       ``u_ctrl``: 2 238         5,989 um\ :sup:`2`    13.3 um
Spine        40       ``u_regs``,   280         10,056 um\ :sup:`2`   15.9 um
                      ``u_sched``,
                      ``u_report``:
                      2 each
============ ======== ============= =========== ===================== =============

The groups are built in the global placement stage, right after the placer.
The level's placed logic cells are cut in two along the longer side of their
box, with the counts in the ratio of the groups that each half gets, until
every part has one group. A group is placed at the logic cell nearest its
part's centroid, so the groups follow the density of the logic and never land
on a macro. The groups named in the "Beside" column are placed the same way
over their module's own cells, which makes the spares denser there. The
detailed placement legalizes them with the other cells.

Every input of a group is tied to its ``spare_<group>_low`` net, and the
outputs are left open. The gates, the tie cell and the tie net are set
dont_touch, so that the repairs neither size nor remove them nor split the
tie. The repair then warns that it left each tie net whole, which is
expected. The flop is left free, because the clock tree builder stops at a
flop under dont_touch. Its clock and data pins are on the tie net, so it is
no clock sink and starts no timed path.

The spares stay out of the scan chains. The swap runs before they exist, and
the stitch takes only flops with SI and SE pins, which DFFHQNx1 has not.

.. image:: images/srs_part_spares.png
   :width: 35%

The picture shows the spare groups of run P12's partition among its
macros, with the other cells and all wires left out (``make
part-spares-picture``).

You can write the map of the spares with ``make spare-map``. It reads both
levels' final DEFs as they stand and writes ``doc/spare_cells.tsv``, which
is committed and goes into the hand-off, with the name, cell, place in um
and level of each spare cell. It fails when a DEF is missing or holds no
spare cell. ``make spare-map-check`` writes the map afresh and fails if the
committed one differs. Set ``SPARE_PART_DEF``, ``SPARE_TOP_DEF`` or
``SPARE_MAP`` to read or write other files.

With the spares, both levels were taken from the scan swap through global
placement, scan stitch, detailed placement and the clock tree, and the counts
above are from those layouts. Every spare cell kept its net through the
clock tree stage, the placement check passed, the chain maps came out the
same as without spares, and the clock trees had as many sinks as before.
Worst setup slack at the slow corner moved as follows:

============ ======================= ======================= ==================
Level        Stage                   Without spares          With spares
============ ======================= ======================= ==================
Partition    detailed placement      -3.69 ps                -2.44 ps
Partition    clock tree              28.62 ps                29.81 ps
Spine        detailed placement      32.22 ps                27.38 ps
Spine        clock tree              14.73 ps                41.44 ps
============ ======================= ======================= ==================

At the top's detailed placement the worst path stayed the same, and the
legalizer shifted its cells by up to about 1 um beside a group. Routing,
equivalence and sign-off have not yet been run with spares.

From placement to GDS
---------------------

Every layout stage times each mode at the slow and the fast corner, in a
scene of each. Setup is repaired at the slow corner and hold at both. Hold is
repaired to a margin on top of the constraints' 8 ps of uncertainty, 6 ps in
the partition and 10 ps at the top, so that fast-corner hold keeps some room
for flat timing. The hold repair (the hook ``repair_hold`` in ``tools/``)
pads only the ends that miss the margin, because the layout tool otherwise
also pads ends that meet it, for coupling and variation that sign-off does
not count. The partition's margin was 10 ps in release 1.2, when 215 of its
792 hold cells served ends that met hold without them but within that margin
(run B1). The top also repairs once more on extracted wires after detailed
routing, because the ring's input paths lose most of their fast-corner hold
margin there.

The floorplan stage keeps every later repair to what timing and the limits
ask, through the hook ``repair_for_limits_only`` in ``tools/``. The setting is
kept in the database, so the stages that follow inherit it. Without it the
layout tool also cures nets against crosstalk from their neighbours, which no
limit of the specification asks for. Those cures put about a thousand
buffers on nets beside the top's blocks in release 1.2, and a trial on that
release's netlist cut the cells that the top's route stage adds from 2,636 to
about 730.

Synthesis ties every constant macro pin of the partition to one tie cell,
the register files' 512 write mask pins among them, and in release 1.2 the
repair put 519 buffers behind it. Detailed placement therefore gives each
macro a tie cell of its own for its constant pins
(``flow/common/macro_ties.tcl``), placed just outside the macro's edge at the
middle of those pins, and sets the cell and its net dont_touch. A tie net has
no slew or load limit to meet.

After routing, the recover stage (``flow/part/recover.tcl`` and
``flow/top/recover.tcl``, with ``flow/common/recover_power.tcl``) swaps LVT
cells to their RVT twins to cut leakage. It times on the extracted wires,
which a swap within one footprint leaves as they are, and swaps the cells
with the most setup slack through them first, in batches of up to 512. After
each batch it times again and undoes the batch if any mode's worst setup
slack at the slow corner falls below 10 ps in the partition or 15 ps at the
top, or any hold slack below the hold margin. Where a slack starts below its
margin, its start is the floor. A failed batch is tried again at half its
size, and a cell with less slack through it than the margin stays LVT. Cells
that drive a clock net are not swapped, because a slower clock buffer would
move the skew that the tree and the hold repair were balanced to. The stage
prints the standard-cell leakage and total power at the typical corner
before and after. A trial on release 1.2's routed layouts cut the cells'
leakage by 41% in the partition and 48% at the top.

The last stage of each level, finish, reads the recover stage's database
(``9_recover.odb``). It fills every gap in the rows with filler cells of
both flavours, checks the antennas (the kit has no antenna rules, so none can
fail) and writes the final DEF, netlist and SPEF. Decap cells are not used,
because their metal could meet the routed wires. The GDS is streamed from
the final DEF by KLayout with the platform's layer map, each cell an instance
of the kit's own layout. The macros have no layout in the kit and stay empty
cells, which the sign-off takes as black boxes. The top's GDS holds the
partition's own GDS, as one cell placed four times, and the partition's vias
carry its name so that they cannot meet the top's.

The partition's LEF and its three timing views are written from the final
layout, behind the built tree and on its extracted wires, each corner in a
session of its own, from the functional constraints without the input drivers
and the case analysis. A slow view of the placed partition is also written,
only for the top's synthesis, which can then start before the partition is
routed.

Running the flow
----------------

``flow/flow.mk`` holds the rules. The layout stages of each level are
floorplan, power grid, scan swap, global placement, scan stitch, detailed
placement, clock tree, route, recover and finish, in that order. Each stage
writes a database and a DEF under ``build/srs_part`` or ``build/srs_top`` and
is redone only when the content of one of its inputs changes, which a stamp
of their SHA-256 sums follows.

================================ ===============================================
Target                           Result
================================ ===============================================
``part-synth``                   ``build/srs_part/synth/srs_part.v`` and its
                                 reports
``part-place``                   floorplan, grid, scan swap, global placement,
                                 stitch and detailed placement of the partition
``part-cts``, ``part-route``     clock tree and routing of the partition
``part-recover``                 threshold recovery of the routed partition,
                                 ``build/srs_part/9_recover.odb``
``part-finish``                  fill, ``build/srs_part/final/srs_part.def``,
                                 its netlist and SPEF
``part-views``                   the partition's LEF and one timing view a
                                 corner
``part-gds``                     ``build/srs_part/final/srs_part.gds`` and the
                                 views
``part-check``                   the floorplan and scan check of the placed
                                 partition
``top-synth`` to ``top-gds``     the same stages for the top, up to
                                 ``build/srs_top/final/srs_top.gds``
``top-check``                    the floorplan and scan check of the placed top
``part-picture``,                the pictures above
``top-picture``
``signoff``                      the whole sign-off of the partition, then of
                                 the top
================================ ===============================================

You can build both levels to GDS with
``make -f flow/flow.mk part-gds top-gds``, about 10 minutes on four threads.
The top's layout stages depend on the partition's final views, so a change
that reaches the partition rebuilds the top too. The whole sign-off takes
about 12 minutes for the partition and longer for the top; run one at a time,
the partition's first, because the top's check of the levels reads the
partition's run.

The check (``scripts/check_floorplan.tcl``) reads the placed DEF and the
flow's settings. It fails unless the partition starts placement at 53% (within
half a point), every macro has its keep-out, every port lies on its planned
edge and layers, every macro has its planned orientation, every chain holds at
most 400 of the level's own flops, and no wire or pin lies above the
specification's top layer (M6 for the partition, M7 for signals at the top).
It also fails when it cannot read a file or a line of one.
