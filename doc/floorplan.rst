Floorplan, clocking and power
=============================

Kamacite-SRS is laid out as one hardened partition (``srs_part``), placed four
times round a vertical spine that the top level (``srs_top``) holds flat. This
document gives the outlines and how they are derived, the clock and supply
plan, the port budgets that the constraints carry, and the scan plan. The
figures come from the runs named beside them, which are listed in
``runs/runs.csv``. The flow's settings are in ``flow/part/settings.tcl`` and
``flow/top/settings.tcl``, and the tools that run each step are listed in
``tools/README.rst``.

Partition
---------

The partition is drawn as the east instance of the top, so its spine-facing
edge is the west edge. Every port lies on that edge, on M4 and M6, and every
macro column faces the logic channel that uses it.

.. image:: images/srs_part_placed.png
   :width: 45%

The picture shows the placed partition of run P4 without its M6 straps.

From west to east the partition holds these columns:

============= ================================ =============== ===============
Column        Contents                         Orientation     Width (run P4)
============= ================================ =============== ===============
IO            port registers, accumulator add  logic channel   8.586 um
              and square logic
ACC           accumulator macros 0 (north)     R0, pins west   16.72 um
              and 1 (south)
B0 to B3      FFT banks 0 to 3, north to south MY, pins east   8.36 um
FFT           butterflies, crossbars, twiddles logic channel   18.846 um
B4 to B7      FFT banks 4 to 7, north to south R0, pins west   8.36 um
RING0, RING2  ring macros 0 (north) and 2      MY, pins east   16.72 um
Window        window assembly and ring writer  logic channel   6.858 um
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
fakeregfile_128x64 (8.36 by 33.6 um), 10,674 um\ :sup:`2` in all. Run P4 gave
3,949 um\ :sup:`2` of cells and so a width of 104.922 um, rounded up to the
0.054 um site. The check of the placed partition measured 52.95%.

The logic channels share the width that the macros and keep-outs leave, as
25%, 55% and 20% for the IO, FFT and window channels. The floorplan is drawn
again from the netlist on every run, so the outline follows the RTL until it
is frozen and then becomes a limit.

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

Top
---

Two partitions lie on each side of the spine. ``u_part_ne`` and
``u_part_se`` are placed as drawn (R0), and ``u_part_nw`` and ``u_part_sw``
are mirrored about the vertical axis (MY), so every partition's ports face
the spine.

================================= ============================================
Item                              Size (run T3)
================================= ============================================
Die                               244.674 by 356.4 um
Partitions                        104.328 by 172.8 um each
Channel between north and south   10.8 um (40 rows)
Spine                             36.018 um, from x 104.328 to 140.346 um
Reference macros                  stacked at the die's vertical centre, in the
                                  middle of the spine, pins west (R0)
================================= ============================================

The sample ports enter the north edge of the spine. The reports, the ring,
the scan and test ports and the resets leave the south edge, with ``clk`` at
its centre. Ports alternate between M5 and M7 at 0.096 um. Each partition
has a keep-out of 1.08 um at the top, and the rows are cut back by that much
round every block so that no end cap lies in a keep-out.

Clocks
------

``clk`` enters at the south centre of the spine. The top's tree runs up the
spine and branches to the four partition clock pins, which sit at the middle
of each spine-facing edge, and to the spine's own registers. It is balanced to
the partitions' insertion delay as their timing views give it. Inside a
partition, the tree starts at the root clock gate beside the clock pin. Each
macro's clock gate hangs on the register tree.

The partition's tree is built with BUFx4, BUFx8 and BUFx12f, a BUFx16f root
and a skew bound of 30 ps, with clock wires priced on M5. In run P4 the tree
had a latency of 305 to 323 ps and a skew of 18 ps. The top's tree is not
built yet.

``ring_clk`` clocks only the ring node, the register file and their
synchronizers, which have their own scan chain.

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

The top builds the same grid for the spine's cells and adds a mesh over the
whole die: M7 straps of 0.544 um at 5.4 um, which join the partitions' M6
pins, and M8 and M9 straps of 1.6 um at 10 um, which carry power only. The
supply enters through flip-chip bumps on a 40 um grid, VDD and VSS in a
checkerboard: 6 columns by 8 rows, centred on the die. Each bump feeds the
M9 strap of its net under it. The flow writes the feed points to
``build/srs_top/bumps.tsv`` for the drop analysis.

The static drop allowed per rail is 2.5%: 1.0% inside a partition, judged from
its M6 pins, and 1.5% at the top, judged from the bumps.

Scan
----

Flops are swapped for their scan twins after the floorplan: DFFHQNx1 to x3
become SDFHx1 to x3, which keep D, CLK and QN, so every chain inverts at
each flop. The reset synchronizers' flops have an asynchronous clear and no
scan twin, and stay out of the chains. After a first global placement the
flops are stitched by place: they are ordered along bands of 40 rows, west to
east and back, cut into equal chains, and each chain is turned to end at its
west end near the ports. The last flop of a chain drives the scan output
through an AND2 with ``test_mode``. No chain ends on a synchronizer's first
stage, and ``scan_en`` gets a buffer tree from the placement repair.

================== ======== ========= ====================================
Level              Chains   Flops     Longest chain
================== ======== ========= ====================================
Partition (P4)     16       4,716     295
Spine, clk (T3)    12       4,489     375
Spine, ring_clk    1        392       392
================== ======== ========= ====================================

Each partition's chains end inside it, and the top's scan ports of the
partition chains run straight to the partition pins. The chain map of each
level (chain, order, flop) is written by the stitch step as
``build/srs_part/scan_chains.tsv`` and ``build/srs_top/scan_chains.tsv``.

Running the flow
----------------

``flow/flow.mk`` holds the rules. Each stage writes a database and a DEF
under ``build/srs_part`` or ``build/srs_top`` and is redone only when the
content of one of its inputs changes, which a stamp of their SHA-256 sums
follows.

================================ ===============================================
Target                           Result
================================ ===============================================
``part-synth``                   ``build/srs_part/synth/srs_part.v`` and its
                                 reports
``part-place``                   floorplan, grid, scan swap, global placement,
                                 stitch and detailed placement of the partition
``part-cts``                     clock tree of the partition
``part-route``                   routing, ``build/srs_part/final/srs_part.def``
``part-views``                   the partition's LEF and one timing view a
                                 corner
``part-check``                   the floorplan and scan check of the placed
                                 partition
``part-picture``                 the picture above
``top-synth`` to ``top-place``   the same stages for the top
``top-check``                    the floorplan and scan check of the placed top
================================ ===============================================

The check (``scripts/check_floorplan.tcl``) reads the placed DEF and the
flow's settings. It fails unless the partition starts placement at 53% (within
half a point), every macro has its keep-out, every port lies on its planned
edge and layers, every macro has its planned orientation, every chain holds at
most 400 of the level's own flops, and no wire or pin lies above the
specification's top layer (M6 for the partition, M7 for signals at the top).
It also fails when it cannot read a file or a line of one.
