Project checks
==============

The sign-off command judges each level on its own. Six checks of the
project's own cover what it leaves out: timing across both levels at once, a
scan shift through every chain, the targets of the specification that no
sign-off check measures, the power between occasions and at full load, each
level's power at the grade's clock, and the clock's arrival at the four
partitions. Each check reads
the layouts that the flow left under ``build/srs_part`` and ``build/srs_top``,
rebuilds nothing, and writes its own files under ``build/checks/NAME``.

Running the checks
------------------

Run a check from the project root with ``make -f scripts/checks.mk NAME``, or
all six with ``make -f scripts/checks.mk checks``, which goes on past a
failed check and fails at the end. Tool threads follow ``TOOL_THREADS`` (4).

``ECO=1`` applies only while ``eco/`` holds a patch (``eco/rtl.patch``). Every
check then reads the ECO's top instead, its layout under
``build/srs_top_eco`` and the sign-off report of ``srs_top_eco``, and the idle
power runs the patched bench. Release 1.5 is such an ECO, so its checks run
with ``ECO=1``. The project's Makefile stops on ``ECO=1`` without a patch,
but ``scripts/checks.mk`` alone does not look for one and would read
whatever an earlier ECO left in ``build/srs_top_eco``.

Two more checks belong to the ECO and run from the project's Makefile:
``eco-except-check`` fails unless the ``[frozen]`` exceptions of
``signoff/srs_top_eco.toml`` name exactly the spare flops that the ECO
makes clock sinks, and ``eco-masks`` compares the ECO's top GDS with the
released top's layer by layer (``scripts/mask_diff.py``), fails on a change
in V5 or any mask above it or in a cell's place, and writes the table of
changed masks to ``build/srs_top_eco/masks.rst``. ``eco-masks`` failed as it
should on the ECO's first routed layout, which had six nets on M6 and M7
(run E2), and ``eco-except-check`` on a configuration without the list.

=============== ========================================= ============
Target          What it reads                             Time
=============== ========================================= ============
``flat-timing`` final netlists and parasitics of both     1 minute
                levels, the constraints of every mode
``scan-shift``  final netlists, both chain maps           10 seconds
``targets``     DEFs, final netlists, chain maps, the     10 seconds
                partition's abstract, both sign-off
                reports
``idle-power``  final netlists and parasitics, the top    15 minutes
                testbench's workload run
``grade-power`` both levels' sign-off power runs          1 second
                (``power/instances.tsv``)
``clock-pins``  the top's final database and parasitics,  2 minutes
                the partition's timing views
=============== ========================================= ============

Every check prints its progress, one ``PASS`` or ``FAIL`` line for each item
it judges, ``FIGURE`` lines, and a closing ``N passed, N failed`` line, and
exits non-zero on a failure. A missing file, a report or line that cannot be
read, a crash or a failed tool run fails the check too, with ``cannot run`` in
its line. A miss stands in ``signoff/pending`` under the check's name, which
has no colon, for example ``idle-power``.

A single item of the ``targets`` check can stand there instead as
``targets:NAME``, for example ``targets:leakage_top``. The check prints that
item as ``MISS`` and counts it apart in its closing line
(``N passed, N listed misses, N failed``), so it does not fail the check. A
listed item that passes fails the check, so that you remove its line.

Results
-------

Run C1 took the final layouts of both levels as the flow had left them on
23 December 2026 before the RTL freeze: partition DEF ``fbaf8d66a835`` and
netlist ``e3b6dda5bb73``, top DEF ``4298d4e557f7`` and netlist
``f883be1046b2`` (first 12 digits of each SHA-256). Run C2 took those of
runs P9 and T9, built at commit bb67dff after the CFAR's clock gate: the
same partition DEF and netlist, top DEF ``a009b88ee94d`` and netlist
``a42107192217``, with the parasitics of both levels' sign-off runs. A clean
checkout of commit a216134 rebuilt these four files bit for bit (run M1).

=============== ============================================ ================ ============= =============
Check           Item                                         Limit            C1            C2
=============== ============================================ ================ ============= =============
``flat-timing`` setup, func and mbist, slow                  0 ps             +11.84 ps     +17.14 ps
\               hold, every mode, slow                       0 ps             +18.83 ps     +18.83 ps
\               setup, func and mbist, fast                  0 ps             +201.49 ps    +195.14 ps
\               hold, every mode, fast                       0 ps             +10.00 ps     +10.00 ps
\               setup, shift, slow                           0 ps             +5,198.64 ps  +5,229.96 ps
\               func setup across a partition edge, slow                      +35.24 ps     +108.49 ps
\               func hold across a partition edge, fast                       +27.87 ps     +25.32 ps
``scan-shift``  chains that shift their map's length         78               78            78
``targets``     partition utilization at placement start     53%, 0.5 point   52.99%        52.99%
\               channel between north and south partitions   12 um            8.64 um       8.64 um
\               SLVT share, each level and all               28%              0%            0%
\               longest chain, traced as mapped              400 flops        371           372
\               reference stages, all four partitions        exactly 5        5             5
\               read register distance, partition            20 um            9.7 um        9.7 um
\               read register distance, top                  20 um            7.7 um        7.8 um
\               static drop per rail, both levels            2.5%             not run       VSS 1.98%
``idle-power``  idle standard-cell power, share of full      15%              15.6%         7.8%
=============== ============================================ ================ ============= =============

The drop was not judged in C1, because the partition's sign-off report was
being rewritten. In C2 the two levels add up to 1.56% on VDD (0.35% in the
partition, 1.21% at the top) and 1.98% on VSS (0.55% and 1.43%).

In C1 idle power missed by 0.6 point, with 9.62 mW idle against 61.74 mW at
full load: the CFAR took 3.47 mW of the idle window, because its 2,573 flops
ran on the ungated clock between occasions. With the CFAR's own clock gate
(commit e7f00af) C2 measured 4.41 mW idle against 56.53 mW at full load.
The top's other cells (clock tree and port buffers) take 1.72 mW of the idle
window, the reference store 0.63 mW and the sample input 0.44 mW.

The release 1.3 items (``cells_added_*`` and ``leakage_*`` of the targets,
``full_load_power`` of the idle power) came after C2. On release 1.2's
results (run R4) each of them fails, as it must. None has been judged on a
release 1.3 layout yet.

Scan chain maps
---------------

The flow's scan stitch writes each level's chain map (chain, order, flop) to
``build/srs_part/scan_chains.tsv`` and ``build/srs_top/scan_chains.tsv``.
``make scan-maps`` copies them to ``doc/scan``, where they are kept as
generated files with their generator ``scripts/scan_maps.py`` named in their
first line; ``make scan-maps-check`` fails when a kept map differs from the
built one, and CI checks the partition's (``make scan-map-part-check``) after
its placement. The check was seen to fail on a kept map with one order
changed (line 100), and, with ``cannot run``, on a missing built map, a map
without its header and a row without a flop name.

Sign-off goals
--------------

Release 1.3 adds two goals to each level's sign-off configuration
(``signoff/srs_part.toml`` and ``signoff/srs_top.toml``), set from release
1.2's run R4 before the first 1.3 layout. Sign-off works each figure out from
its own report and judges it against the limit.

=================== ========================================= ============ ============
Figure              Value                                     ``srs_part`` ``srs_top``
=================== ========================================= ============ ============
``cell_power_mw``   ``power_mw - macro_power_mw``             6.634 mW     4.238 mW
``cell_leakage_mw`` ``leakage_power_mw`` less the macros'     0.00745 mW   0.01004 mW
                    Liberty leakage, 1.8046 mW in the
                    partition and 0.2578 mW at the top
=================== ========================================= ============ ============

The limits are 10% under release 1.2's standard-cell power (7.372 and
4.710 mW) and 30% under its cells' leakage (0.01065 and 0.01435 mW). Each
macro leaks 0.1289 mW by its Liberty, which no layout step changes. The
partition holds 14 macros. The top's figure counts the spine's two reference
macros only, because the partitions count in their own run.

Cells added by the layout
-------------------------

``make cell-causes`` counts the cells that each layout stage adds and
removes at both levels, by cause, with ``scripts/cell_causes.py``. It reads
the synthesized netlist and the stage DEFs under ``build/srs_part`` and
``build/srs_top``, counts kit cells with signal pins only (no tap, fill,
decap or macro), and gives each added cell a cause by the name that the
repair or the step gave it (hold, setup buffering, design rules, port
buffers, clock tree, scan stitch, spare cells), or by its cell for copies of
a tie cell. It prints one table a level and writes it with a CSV to
``build/checks/cell_causes``.

Each level's total must equal sign-off's ``placed_cells - synth_cells``, and
the target fails when it does not, or when a netlist, a DEF or the sign-off
report cannot be read. Run it after both levels' sign-off. Run B1 gives
release 1.2's tables.

Spare cell map
--------------

The map of the spare cells (name, cell, x and y in um, level) is kept in
``doc/spare_cells.tsv`` as a generated file, with its generator
``scripts/spare_map.py`` named in its first line. ``make spare-map`` writes
it from both levels' final DEFs as they stand, and fails when a DEF is
missing or holds no spare cell. ``make spare-map-check`` writes the map
afresh to ``build/handoff_check/spare_cells.tsv`` and fails when the kept map
differs from it or is missing, so it fails until the map is first committed.
``make handoff`` runs that check. Whenever a layout moves a spare cell, run
``make spare-map`` and commit the map.

Flat timing
-----------

The check links the top's final netlist with the partition's final netlist
under each of ``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and ``u_part_se``,
reads the top's parasitics and the partition's under each instance, and
times the three modes with the top's constraints at the slow and the fast
corner. Its figure is the worst setup and hold slack of each mode and
corner, and it also prints the worst functional paths that cross a
partition's edge, which neither level's sign-off times whole.

The parasitics are those of each level's sign-off run where that run is newer
than the level's final DEF, else the flow's own extraction. On ASAP7 both
corners share one set of parasitics, so each file is read once for all six
scenes. The design is linked from Liberty alone. Fill and tap cells get empty
modules, so any other cell without a timing view stops the link.

The constraints place the port budgets at the mean clock arrival of the
level's own registers. Flat, the partitions' 19,000 registers would pull
that mean about 90 ps later and fail the top's input paths by as much, so
the check hides the partitions' registers from ``all_registers`` while it
reads the constraints. The budgets then match those of the top's own
sign-off.

Until the top is routed, the check writes the netlist of the top's latest
placed database (``8_cts``, else ``7_detail_place``) and estimates its wires
from the placement, and says so in its first lines. Without a clock tree
every clock is then ideal. You can force this with ``FLAT_PLACED=1`` and pick
the stage with ``FLAT_PLACED_STAGE``.

Limits: the check takes the budgets as the top's constraints give them, so a
partition's own port budgets are not checked against the flat arrival
times, and crosstalk is not counted.

Scan shift
----------

The check simulates the top's final netlist with the partition's netlist in
all four places, in the four-state simulator, from unknown flop contents. It
holds ``test_mode`` and ``scan_en`` high and ``mbist_mode`` low, runs ``clk``
and ``ring_clk`` at 10 ns, and drives a random bit into each of the 78 scan
inputs every cycle. A chain's length is the delay after which its output
equals its input, inverted once for each flop (SDFH cells have only QN),
through to the end of the run. The check compares that length with the
chain map of its level (partition chains on ports 16a to 16a+15 for antenna
a, then the spine's). It shifts twice the longest chain plus 256 cycles, so
every chain is compared over at least 256 cycles. The cell models are
written from the slow corner's Liberty, each flop as a register that
changes after every clock edge of its time step, which the zero-delay clock
tree would otherwise race.

The bench also runs in Verilator, two-state from random flop contents, with
the same file list (``build/checks/scan_shift/files.f``). That build takes
about 3 minutes, and in C1 it gave the same 78 lengths.

Limits: the shift takes no capture cycle, and it does not prove that each
flop is the one the map names, which the ``targets`` check traces.

Targets
-------

======================= ===========================================================
Item                    How it is measured
======================= ===========================================================
``utilization``         standard-cell area of the partition's scan netlist over its
                        core (the rows' extent) less the macro area, from the DEF of
                        the scan swap, against 53% within half a point
``channels``            gap between the north and south partition on each side in
                        the top's final DEF, at most 12 um
``slvt``                share of SLVT cells among the standard cells of the
                        partition, of the top, and of all five, at most 28%; fill,
                        tap and decap cells are not counted
``scan_chains``         each chain traced in the final netlists from its scan input
                        through buffers and inverters to its scan output: flop order
                        equal to the map, at most 400 flops, every partition chain
                        passing straight from top port to partition pin and back, and
                        all four partitions instances of the one ``srs_part``
                        netlist, so one chain order
``reference_stages``    registers on every path from the spine's reference macros to
                        the partition's multiplier operand registers
                        (``u_cmul.yr`` and ``yi``) through D pins alone, which must be
                        5 in all four partitions, with the spine's output registers
                        of each partition feeding that partition only
``sram_reads_part``,    every macro output pin must reach only register D pins
``sram_reads_top``      through gates. The read registers outside the macro's own
                        collar must lie within 20 um of the pins of the nearest
                        macro that feeds them, which keeps them in the channel the
                        pins face. The figure is the largest such distance
``ir_drop``             drop of each rail in the partition's and the top's sign-off
                        reports, added, at most 2.5%. Each report must name the
                        current final DEF of its level, else it counts as missing
``cells_added_part``,   cells that the layout adds, taken as sign-off's
``cells_added_top``     ``placed_cells - synth_cells`` less the spare cells, which
                        are counted by the ``spare_`` prefix of their names in the
                        level's final DEF. At most 2,616 in the partition and 4,768
                        at the top, a quarter and a third under release 1.2's 3,489
                        and 7,152 (run B1)
``leakage_part``,       sign-off's whole ``leakage_power_mw`` of each level, at most
``leakage_top``         70% of release 1.2's 1.8152 and 0.2722 mW (run B1)
======================= ===========================================================

A register that holds its own value through its enable adds no stage to the
reference count. The 20 um bound is about the depth of the widest logic
channel that faces macro pins (the FFT channel, 18.8 um). A read register
that selects between macros lies between them, so its distance is taken to
the nearest one.

The memory macros hold 1.8046 mW of the partition's leakage and 0.2578 mW of
the top's by their Liberty, more than the limits of ``leakage_part`` and
``leakage_top`` allow, so no layout change can meet them. List both in
``signoff/pending`` as ``targets:leakage_part`` and ``targets:leakage_top``.
The sign-off goal ``cell_leakage_mw`` (see Sign-off goals) holds the cells'
own share instead.

Limits: the traces follow connectivity, not logic, so a path that a constant
blocks still counts, and the utilization is that of the partition alone, as
the plan defines it.

Idle power
----------

The check runs the top testbench's ``workload`` run in Verilator on the
final netlists, with cell models from Liberty and the macros' own models,
and counts the toggles of every cell pin in two windows:

======= ==================================================================
Window  Span
======= ==================================================================
Idle    20,000 cycles, from 1,000 cycles after every partition's clock gate
        has closed following the reset. In the workload this window holds
        register accesses and reference writes over the ring.
Full    from the first block command at ``u_part_nw`` to the profile read,
        the search of the occasion's symbols at the rate of the sample
        stream
======= ==================================================================

The layout tool then reads the netlists, the parasitics and the functional
constraints at the typical corner, takes each window's activity, and reports
power by group. Standard-cell power is the sum of the sequential,
combinational and clock groups, without macros and pads. The figure is the
idle window's share of the full window's, at most 15%. A second item,
``full_load_power``, holds the die's standard-cell power in the full window
to at most 55.65 mW, release 1.6's goal (51.17 mW up to release 1.5). The
windows are timed in the bench's time and scaled to the design's timing
target, 813.8 ps, since the bench's clock is fixed at 0.904 ns. The check
also lists the idle window's power by unit, and fails when less than 90% of
the pins take an activity from the run. It copies its inputs first, so the
run and the power analysis see one netlist even while the flow writes new
ones.

Until the top is routed, the check runs the routed partition inside the RTL
top and judges ``u_part_ne`` alone (``POWER_MODE=partition``), and says so.
``full_load_power`` then holds one partition to the die's limit, so it means
something only on the routed top.

Limits: the idle window includes the workload's reference writes, so it is
an upper bound of the power of a quiet host. Glitches are not counted, and
the macros' power is left out on purpose.

Power at the grade's clock
--------------------------

The locked bench runs ``clk`` at 0.904 ns, and sign-off leaves its power
item open for a level whose constraints run ``clk`` at another period, with
the drop analysis and the power goals behind it. Its power run still writes
each instance's internal, switching and leakage power
(``build/signoff/LEVEL/power/instances.tsv``). ``scripts/grade_power.py``
sums the standard cells of that file, macros and partitions left out,
scales the internal and switching parts by 0.904 / 0.8138, since a
cycle-accurate run toggles as often per cycle at either clock, and holds the
sum to the level's standard-cell power goal (7.06 mW in the partition, 3.68
mW at the top) and the leakage to its goal (0.0307 and 0.0349 mW). Run it
after both levels' sign-off. It failed as it should on a missing file and
with a 1 mW goal.

Limits: the scaling leaves the workload's beat spacing of 36 cycles as it
is, 10% denser than the grade's 40, so the figure is an upper bound for the
sample-driven activity.

Clock at the partition pins
---------------------------

The check times the routed top with the partitions as their timing views,
one corner a session (slow, then fast), with the functional constraints and
the top's parasitics, and reports the late and early rising arrival and the
slew at each partition's clock pin with the cell that drives it. It fails
when the four late arrivals spread over more than 5 ps at either corner
(``CLOCK_PINS_SPREAD_PS``). Flat timing also reports the worst path through
each partition's edge and inside it, and fails when ``rpt_tready`` reaches a
register outside the report's output stage.

Bad inputs
----------

Each check was seen to fail on an input made bad on purpose, in
``build/checks/bad``:

=============== ================================================== ==========================
Check           Input                                              Result
=============== ================================================== ==========================
``flat-timing`` partition netlist with every LVT cell replaced by  func and mbist setup fail
                its RVT twin                                       at the slow corner,
                                                                   -247.53 ps
``scan-shift``  partition netlist with the scan input of one flop  4 chains with no data
                of chain 5 tied low
``targets``     top chain map with two flops of chain 70 swapped,  ``scan_chains`` fails, and
                and a missing or stale sign-off report             ``ir_drop`` cannot run
``idle-power``  partition netlist with its root clock gate's       cannot run, as the
                enable tied high                                   parasitics no longer fit;
                                                                   with those messages let
                                                                   pass, idle at 64%
``clock-pins``  the routed top of release 1.0 (run T12), whose     fails, 41.8 ps at SS and
                east branches detour through the channel           33.5 ps at FF
``flat-timing`` the same top, whose ``rpt_tready`` reaches the     fails, 240 registers
                report queue                                       outside the stage
spare wiring    ``tests/eco/spares_wrong_polarity.tsv``, index bit fails at
(``eco-edits``) 0 taken in the wrong polarity                      ``ring_out[0]/D``
                                                                   (``make eco-spares-bad``)
``eco-masks``   the ECO's first routed top, six nets on M6 and M7  fails on V5, M6, V6, M7
``eco-except-`` a file with no ``except`` list                     fails, cannot read it
``check``
=============== ================================================== ==========================
