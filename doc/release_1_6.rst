Release 1.6 plan: the 1,228.8 MHz grade
=======================================

Release 1.6 is a faster speed grade of the searcher: release 1.5's function
on new base layers, closed at a core clock of 1,228.8 MHz (813.8 ps, 40 times
the sample rate) at the same slow corner (SS, 0.63 V, 100 C), with the same
27 ps setup and 8 ps hold uncertainty and 5% OCV. It drops into release
1.5's floorplan: the top's die, its port places and the partition's outline
and pin order stay as they are. This document is the grade's plan: what
changes in the design, where its paths stand at 813.8 ps, what limits each
kind of path and the fix at that cause, in the order threshold flavours,
logic, floorplan and placement, clock tree, and only then pipeline stages,
and the goals that the layouts are held to. Run G1 (``runs/G1.rst``) gives
the measurements that it quotes.

What changes in the design
--------------------------

1. Release 1.5's change (``REVISION`` and ``STATUS`` bit 7, ``REPORT_HELD``)
   is ordinary RTL now. The ``held`` register of the report queue clears
   with the queue under the core reset, one ``clk`` edge earlier than
   release 1.5's spare flop did; its synchronizer is one of the ``STATUS``
   synchronizers, with no reset, as the other six are. Both are scan flops
   in the spine's chains. The interface gives what ``REPORT_HELD`` reads
   during each reset and at power-up.
2. ``REVISION`` reads 1 in these base layers, since they keep release 1.5's
   function. A later metal change raises it by rewiring the constant inputs
   of the read multiplexer's bits 3:0, with spare gates where a bit needs
   one. The spare cells are placed again at both levels, as in releases 1.3
   and 1.4, and the spare map follows the new layouts.
3. No RTL change for speed is planned: run G1 shows no path that the layout
   steps below cannot close (see Pipeline stages). A change that the
   layouts come to need will cite the path report that calls for it, and
   the locked bench must still pass unchanged.
4. No cycle count moves: the reference read stays at its five cycles, equal
   in all four partitions, and the throughput goal of 39,456 cycles a symbol
   is unchanged.

Where the paths stand at 813.8 ps
---------------------------------

Run G1 took the folded RTL through the flow as it stood for release 1.5
(RVT and LVT cells, repair and power recovery), at both levels and flat.
Before any setup repair, at detailed placement, the partition missed by
230.8 ps and the top by 37.1 ps. After the clock tree stage's repair the
partition stood at +22.8 and the top at +12.3 ps (placement wires). Routed
and extracted, the partition kept +18.2 ps (+10.0 after the power recovery,
which keeps 10) and the top +8.1 ps, which its repair after routing could
not raise. The top is therefore the level that limits the grade.

======================================== ============ ========== =========
Class (launch to capture)                 Placed       Tree        Final
======================================== ============ ========== =========
Partition: ``u_accum`` to ``u_power``     -230.8       +42.7       +10.1
Partition: ``u_bfly`` to ``u_bfly``       -213.6       +22.8       +10.0
Partition: ``u_seq`` to ``u_fft``         -59.6        +45.5       +10.2
Top: ``u_sched`` to ``u_cfar``            -37.1        +41.6       +8.3
Top: ``u_sched`` to ``u_resolve``         +39.3        +12.3       +8.2
Top: ``rpt_tready`` to ``u_report``       +43.2        +12.6       +8.1
Top: ``u_resolve`` to ``u_resolve``       +29.0        +18.5       +8.2
======================================== ============ ========== =========

Placed: before repair, ideal clocks. Tree: after the clock tree stage's
repair, placement wires. Final: the final stage's own extraction, after the
power recovery at the partition and the repair after routing at the top.

Causes and fixes
----------------

Threshold flavours
~~~~~~~~~~~~~~~~~~

*Cause.* Synthesis maps each level with RVT first and LVT, and its own
estimate judged the partition met at 813.8 ps, so it left RVT cells on the
accumulator's power path (11 of 14 cells) and the FFT sequencer's twiddle
path (8 of 13). The tree stage's repair swaps them: 11,433 threshold swaps
took the partition from -230.8 to +22.8 ps. After the tree stage's repair
the top's worst paths are LVT already (21 of 22 cells on the ``u_sched`` to
``u_resolve`` path, 4 of 5 on the ``rpt_tready`` path), and no faster
flavour is loaded, so its repair after routing ends at +8.1 ps. SLVT is allowed up to 28% of
the cells at each level and is unused.

*Fix.* Load the kit's SLVT views (LEF, Liberty at every corner, GDS) in every
layout step, so that the repairs may swap a cell to SLVT where LVT is not
fast enough, and extend the power recovery to swap SLVT cells back to LVT,
then LVT to RVT, wherever setup keeps its margin. Synthesis keeps RVT and
LVT, so SLVT enters only on the paths that the layout's repairs find short
of time. The plan allows at most 5% SLVT at each level, a fifth of the
mission's 28%; the targets check holds every level to 28%.

*Outcome.* Runs G2 (with SLVT) and G2a (RVT and LVT only), both with the
hold step below, closed the top at +14.3 and +18.0 ps in the flow and the
partition at +15.0 ps each; SLVT bought nothing that the margins kept, at
1.3 to 1.6 times the leakage. Following row H3 of the review, SLVT is left
out of the layout, and the leakage goals below stay as set.

*Leakage.* The kit's SLVT cells leak about 10 times their LVT twins and
about 98 times their RVT twins at TT (run G1, ``scripts/vt_leakage.py``).
Priced on G1's final netlists, 5% SLVT in place of their present mix gives
0.0307 mW for the partition's cells and 0.0349 mW for the top's, against
0.0096 and 0.0083 mW as they stand. The script reads a quarter high against
sign-off at the partition, so these are ceilings with some room, and they
become the leakage goals below.

Logic
~~~~~

*Cause.* ``u_sched.occasion_cfar_scale`` (8 bits, one register) feeds every
threshold product of the CFAR and the resolver: at placement ten buffers
and inverters (344 ps) spread it before the logic starts, and after repair
its paths to ``u_resolve`` are 22 cells deep. The value changes only when an
occasion is armed, but no multicycle path is declared for it, and none is
planned.

*Fix, held back.* Copies of the register, one for each group of products,
would cut the fan-out at its cause. It is an RTL change for speed, and it
waits for the SLVT run: it is made only if the top then misses its +10 ps
goal on this class, citing that run's path report. The layout tool's own
register copying is not used, since sign-off pairs each register of the
netlist with the RTL's.

``rpt_tready`` to the report output registers has no logic to restructure:
the output stage is already the skid buffer with a registered ready that the
interface gives, and the port's 480 ps budget leaves 334 ps of the period
for an input buffer and four cells. Its fix is the flavour step and the hold
step below.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The die, the port places, the partition's outline and its pin order stay
release 1.5's, so that this grade drops into 1.5's floorplan; the partition
starts at 53% utilization in the locked outline, as before. G1's worst paths
carry 0.5 to 20 ps of wire at the final stage, so placement is not what
limits them, and no change is planned.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

*Cause.* The top's hold repair put a hold buffer at the driver of a net
that also feeds setup-critical loads: 31 ps on the ``rpt_tready`` path and
41 ps at ``occasion_cfar_scale``'s output. On the worst CFAR path the launch
clock arrives at 597.5 ps late-derated and the capture clock at 518.3 ps
early-derated, 79 ps apart, of which reconvergence gives back 56 ps; the
tree's depth follows from balancing the spine's registers with the
partitions' own 270 ps trees.

*Fix.* The hold repair of both levels is given the setup margin that the
setup repair aims for, so that it keeps that much setup slack on every path
that it pads; it is given none today and may spend setup slack down to
zero. The tree itself stays as in release
1.5; a shallower top tree would need a partition tree of another depth, a
change of the partition that this grade does not plan.

Pipeline stages
~~~~~~~~~~~~~~~

None. Every class of G1 meets 813.8 ps after repair with the RVT and LVT
cells alone, the worst by 8.1 ps; a pipeline stage would move cycle counts
(the reference read's five cycles, equal in the four partitions) for a gain
that the flavours give without it.

Margins
-------

The flow keeps setup margins above sign-off's goal of +10 ps, since the
flow's extraction and sign-off's differ by a few ps (release 1.5: the
partition's flow read 10.0 where sign-off read 14.5, the top's 18.0 where
sign-off read 15.6). The partition's repairs, its hold repair and its
recovery keep 15 ps, up from 10 (and none before routing); the top's repairs
keep their 15 ps and its recovery 18.

Hold must be at least 0 ps after the 8 ps uncertainty at every corner that
sign-off loads (SS, TT and FF), in every mode, at both levels and in the
flat timing. Every port's minimum delay is 0, as the integration document's
port budgets give.

Goals
-----

Set in ``signoff/srs_part_1228.toml`` and ``signoff/srs_top_1228.toml``, in a
commit of their own, before any layout of this grade beyond placement that
follows this plan; they are never loosened:

- sign-off setup slack at least +10 ps at each level; the project's flat
  timing keeps at least +10 ps in every mode, with hold positive;
- standard-cell power at most 7.06 mW in the partition and 3.68 mW at the
  top (release 1.5's 6.048 and 3.1545 mW, scaled by 1,228.8 / 1,105.92 and
  5% more); the die's full-load power at most 55.65 mW, and idle at most 15%
  of full load (the project's idle-power check);
- cells' own leakage at most 0.0307 mW in the partition and 0.0349 mW at the
  top (5% SLVT, above), each level's macros' Liberty leakage subtracted as
  before (1.8046 mW for the partition's 14 macros, 0.2578 mW for the top's
  two);
- layout-added cells at most 4,768 at the top (release 1.5's goal) and
  2,616 in the partition (the listed miss of earlier releases, with this
  grade's figure added). G1's final netlists hold about 4,350 and 2,990
  more kit cells than synthesis gave, spares left out.

The throughput goal keeps release 1.5's 39,456 cycles a symbol (1,096
samples of 36 cycles), stricter than this grade's 43,840.

What the lock leaves open
-------------------------

The locked bench (release 1.5's) generates ``clk`` at a fixed 0.904 ns and
stops a run asked for any other period (the design files give 0.9042 ns,
which the bench rounds to 0.904 ns at its 1 ps step). Sign-off's power check needs the
workload at the sign-off period within 1%, so its item ``period/clk`` fails
at both levels of this grade (run G1). The design files give the bench's
clock as 0.9042 ns and the timing target as 0.8138 ns, so that the bench
runs; the power item stays open in ``signoff/pending`` with that reason,
and with it the drop analysis, which needs the workload's power, and the two
power goals. In their place the project's grade-power check takes sign-off's
own per-instance power of the 0.904 ns run, scales its internal and
switching parts by 0.904 / 0.8138 and judges each level's standard-cell
power and cells' leakage against the goals, and the idle-power check prices
the workload's windows at the grade's clock. The drop is not measured.

Runs to come
------------

1. G2: the SLVT views and the flow's margins, both levels to their final
   stage, flat timing, and sign-off's timing and power at each level. G2a
   repeats it with RVT and LVT only, so that SLVT's share of the gain
   shows; SLVT stays only if G2a misses.
2. A correlation of the flow's timing with sign-off's at 813.8 ps.
3. The whole sign-off of both levels with ``--record``, then the release run
   from a clean checkout, recorded in ``runs/``.
