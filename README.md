# Kamacite-SRS

Kamacite-SRS is the out-of-prefix sounding reference signal searcher of a
base-station positioning receiver. It takes four antennas' samples at
30.72 Msps, correlates each symbol with a reference spectrum by 2,048-point
overlap-save FFTs, adds the power of up to four repeated symbols and the four
antennas, and reports the leading edge found by cell-averaging CFAR. It is
built in ASAP7 at 1,228.8 MHz (release 1.6; 1,105.92 MHz up to release 1.5)
as one spine and four mirrored copies of one hardened partition, with 58
SRAMs, memory BIST and scan.

![Routed top](doc/images/srs_top_routed.png)

The picture shows the routed top of run G10 (release 1.6), with the four
partitions as their abstracts (see `runs/`).

**Status: release 1.6 is not signed off; release 1.5 is the last release
signed off (run R8).** Both levels of the 1,228.8 MHz grade, with the
ring-order, reset-check and leading-edge mends, the mended copy rule and
its one-symbol echo and sidelobe tests, are built and recorded (run G10;
P21 and T24 whole sign-off runs, T24 with `--record`). The partition is
SIGNOFF OPEN with 26 checks passing, setup +19.2 ps and hold +5.2 ps, and
the top SIGNOFF OPEN with 25 passing (its mutation check among them, the
record not compared), setup +10.95 ps and hold +8.95 ps. Both are open
only where the locked bench's fixed 0.904 ns clock leaves sign-off's power
item without a workload at 0.8138 ns, and with it the drop analysis, the
two power goals and the top's check of the partition's run
(`signoff/pending`). Of the project's own checks on those layouts, scan
shift, the partitions' clock pins, idle power, power at the grade's clock,
hand-off constraints, budgets, pin order, spare map and power feed points
pass; flat timing misses its +10 ps floor on the report outputs (-12.35 ps,
a reference register for both corners where sign-off takes one for each,
see Known limits); and the targets check cannot add the drop and lists the
partition's layout-added cells (`runs/G10.rst`). No release run was made.

These releases stay buildable from their commits, each in a clean clone:

| Release | Commit | Command | Run |
|---|---|---|---|
| 1.5 | 0eaa340 | `make signoff ECO=1 SIGNOFF_FLAGS=--release` | R8 |
| 1.4 | 6198b8a | `make signoff SIGNOFF_FLAGS=--release` | R6 |
| 1.3 | 1cf6a8a | `make signoff SIGNOFF_FLAGS=--release` | R5 |

Their sign-off compared the bench and the limits that were locked at their
release. A rebuild of them today fails the lock check, since the locked
bench is now release 1.5's (`tb/` with release 1.5's bench patch) and two
limits files, those of the 1,228.8 MHz grade, were added. None of them was
rebuilt at this commit. Release 1.2 (9da4fc8, run R4, `make signoff ECO=1`)
stays in the history, with the same difference.

## Release 1.6

Release 1.6 is a faster speed grade of release 1.5: the same function, ports,
registers, die, port places and partition outline and pin order, on new base
layers, closed at a core clock of 1,228.8 MHz (813.8 ps, 40 times the sample
rate) at the same slow corner, uncertainty and OCV. It drops into release
1.5's floorplan. The plan (`doc/release_1_6.rst`) gives the paths, their
causes and the fixes; an independent reader reviewed it, with ten findings
(rows H1 to H10 of the design review).

- **Release 1.5 folded into the RTL.** `REVISION` (reads 1, as in 1.5) and
  `STATUS` bit 7, `REPORT_HELD`, are ordinary logic now: the `held` register
  clears with the report queue under the core reset, and it and its
  synchronizer are scan flops (core chain 69 and ring chain 80), which
  closes design review row G10. `tb/` is release 1.5's bench, with its
  package's copy of the leading-edge rules mended as the rules were, and it
  passes with no pending row (55 of 55 runs with `make bench`). Ten mutants
  of the folded lines are killed or proved equivalent (`make
  mutant-tests-fold`, in CI). The ECO stages stay in `eco/`, outside the
  build and CI, for a later metal change; release 1.5's metal change, with
  its patches and spare wiring, runs at commit 0eaa340 (`make signoff
  ECO=1`).
- **What closed 813.8 ps.** With the flow as it stood (run G1) the top ended
  at +8.1 ps: its hold repair put buffers at drivers shared with
  setup-critical paths. The hold repair now keeps the stage's setup margin
  (runs G2, G2a), and the partition's repairs keep 15 ps. SLVT was loaded in
  one run (G2) and bought nothing, so the layouts use RVT and LVT only. No
  RTL change for speed was needed; the partition is synthesized at release
  1.5's 904.2 ps, which keeps its netlist and outline (run G3), and the
  layout's repairs make the 813.8 ps. The clock tree step moves clock gates,
  so the test controls' trees are repaired behind it.
- **Goals**, set before the layouts that followed the plan: setup at least
  +10 ps at each level and flat; standard-cell power at most 7.06 mW in the
  partition and 3.68 mW at the top; cells' leakage at most 0.0307 and
  0.0349 mW (a 5% SLVT ceiling); full-load power at most 55.65 mW with idle
  at most 15%; layout-added cells at most 4,768 at the top and 2,616 in the
  partition.
- **What the lock leaves open.** The locked bench generates `clk` at a fixed
  0.904 ns and stops a run asked for any other period, so no workload runs
  at 0.8138 ns. Sign-off's power item (`period/clk`) stays open at both
  levels, and so its drop analysis and the two power goals have no figure:
  `signoff/pending` lists each. In their place the grade-power check takes
  sign-off's own per-instance power of that run, scales its dynamic part to
  813.8 ps and judges each level's standard-cell power and cells' leakage
  against the goals, and the idle-power check prices the workload's windows
  at 813.8 ps. The drop is not measured in this grade.
- **Mends in these base layers** (runs G7 to G10). The ring node opens a core
  transfer on the request in the ring cycle after a close, and raises
  `xfer_request` once the last acknowledge is seen low, so requests meet in
  the documented order. The FFT's reference check allows for a core reset
  in flight, since the spine's broadcast falls up to two cycles before the
  partition's reset arrives. The leading-edge copy rule applies with any
  number of symbols, compares the classes of the reported lag and of its
  image with block 1, and judges the stronger later lag again, so a path
  beyond lag 1,023 is no longer reported at its prefix echo, its comb copy
  or its copy's image (specification, section Leading edge). A move stands
  only where the judged later lag is the copy of the kept path or of its
  image, unless that path was taken from its strongest replica, so a later
  path in the same replica class no longer moves a block-0 path; and the
  second run's peak is judged with the copy rule too, so an earlier path
  behind a copy is reported. With one symbol, block 1 holds no copy of a
  block-0 path, and a move also needs the kept path and its image to hold
  at most four times what the moved result's prefix echo could put there,
  so a found block-0 path is no longer moved to a stronger later path at
  its copy lag. The second peak's move also stands where its two lags hold
  at most 128 times a sidelobe of the part of the first candidate's block-1
  path that block 0 holds, so a block-0 sidelobe of a strong path that
  crosses as a second run is moved on again and not reported about 1,000
  samples early. The resolver judges the second peak's members
  in the first candidate's copy-rule read, so an occasion still takes at
  most six profile reads (38,351 cycles at most in the bench, limit
  39,456). The bench's package and the generated cases follow the mended
  rules, and the scan ports' budget outside shift is 81 ps. Each mend has a
  test that failed before it (verification document, sections Tests of the
  release 1.6 mends and Tests of the two-path copy rule). Only the spine's
  netlist changed; the partition's layout is run G4's again, and G10 laid
  out the top again from its new netlist, with the channels between north
  and south partitions kept free of the spine's cells during global
  placement (`runs/G10.rst`).
- **Correlation.** The partition's flow reads 3 to 7 ps pessimistic against
  sign-off; at the top the layout tool's own extraction reads the
  partitions' BIST fail path 8.6 ps optimistic, which set the top's +11.8 ps
  (`runs/correlation_16.rst`).

| Figure | Release 1.5 (R8) | Release 1.6 (G10, P21, T24) | Goal |
|---|---|---|---|
| Core clock | 904.2 ps | 813.8 ps | 813.8 ps |
| Sign-off setup at SS, hold at FF, partition | +14.5 ps, +6.0 ps | +19.2 ps, +5.2 ps | at least +10 ps, positive |
| Sign-off setup at SS, hold at FF, top | +15.6 ps, +6.9 ps | +10.95 ps, +8.95 ps | at least +10 ps, positive |
| Flat timing, setup at SS, hold at FF | +11.00 ps, +6.01 ps | -12.35 ps (missed, listed), +5.68 ps | at least +10 ps, positive |
| Partition clock pins, spread at SS and FF | 2.2 ps, 1.7 ps | 1.9 ps, 1.3 ps | at most 5 ps |
| Standard-cell power, partition and top | 6.048 mW, 3.1545 mW | 6.855 mW, 3.536 mW (grade-power check; sign-off's item open) | at most 7.06 mW, 3.68 mW |
| Cells' leakage, partition and top | 0.0064 mW, 0.0068 mW | 0.0080 mW, 0.0090 mW (grade-power check) | at most 0.0307 mW, 0.0349 mW |
| Die's full-load power, idle share | 47.703 mW, 6.6% | 54.316 mW, 6.4% | at most 55.65 mW, 15% |
| Layout-added cells, partition and top | 3,359, 4,011 | 4,417, 4,334 | at most 2,616 (missed, listed), 4,768 |
| LVT share, partition and top; SLVT | 9.3%, 4.4%; 0 | 11.9%, 7.0%; 0 | SLVT at most 5% (plan), 28% (mission) |
| Partition outline, starting utilization | 99.9 by 172.8 um, 52.93% | 99.9 by 172.8 um, 52.93% | release 1.5's, 53% |
| Top die, port places | 235.764 by 354.24 um | the same, all 442 ports in place | release 1.5's |
| Static drop | 0.52% + 1.43% | not measured (sign-off's drop needs the open power item) | 0.8% + 1.7% |

## Release 1.5

Release 1.5 is a metal-only change of release 1.4's spine, made as after
tape-out. It adds the `REVISION` register (ring index 0x002, metal revision
1 in bits 3:0) and `STATUS` bit 7, `REPORT_HELD`, which reads high while the
block holds a report, so that you can see over the ring that reports are
waiting on a stalled consumer before one is dropped (interface document,
"Revision and held reports"). Every cell of 1.4's top keeps its master and
its place, fill included, and the partition is unchanged.

- **RTL and bench as patches.** `rtl/` and `tb/` stay release 1.4 (`tb/`
  equals the locked bench). `eco/rtl.patch` and `eco/tb.patch` are applied
  to a copy by `make eco-src`. The report queue gets a register `held`
  (`(count != 0) | tail_held`, one `clk` cycle behind the held count, no
  reset), which crosses to `ring_clk` through a seventh status synchronizer
  without reset; the ring node answers index 0x002 with the metal revision
  when no transfer is open. The plan (`doc/release_1_5.rst`) was reviewed
  by a reader who had only the specification, the interface and the plan;
  its twelve findings and their fixes are rows G1 to G12 of the design
  review.
- **Sixteen spares, 34 nets, M1 to M5.** `eco/spares.tsv` wires 16 spare
  cells of the spine's groups 05 (beside the report queue's count), 21 and
  22 (beside the ring node's reply registers); `scripts/eco_spares.py`
  checks the wiring against the patched RTL's synthesized netlist before any
  layout step, and refuses a wrong polarity (`make eco-spares-bad`). The
  ECO's stages reconnect pins only, hold every other net, and route the 34
  touched nets with the detailed router capped at M5. The masks to re-order
  are M1 to M5 and V1 to V4 (`make eco-masks`, `runs/E2.rst`); V5 and every
  mask above are 1.4's, and `signoff/srs_top_eco.toml` holds them in
  `[frozen]`, with the three spare flops that become clock sinks excepted.
  The spare map marks the 16 wired spares (column `use`).
- **Bench.** New tests `revision`, `report_held` and `report_held_resets`
  run inside three of the twelve sign-off entries, with a `held_shown`
  checker on every `STATUS` read; each fails on 1.4's RTL (`make
  eco-bench-old`) and passes on the patched RTL (`make eco-bench`) and on
  the ECO's final netlist (sign-off's gate simulation, run E2). Two
  expectations of the locked bench change: `STATUS` bit 7 may be set, and
  its start-up probe of an unlisted index moves from 0x002 to 0x003. The
  locked bench as it stands stops at that probe on the 1.5 design, so it was
  not run on the ECO's netlist.
- **Top mutant 30.** The specification now gives the BIST sequencer's
  launch cycle (the third `clk` edge after it takes the start), and a unit
  bench in a new file, `tests/mutants/top/tb_bist_launch.sv`, kills the
  mutant; `make mutant-tests-top` passes (6 of 6).

![ECO wiring](doc/images/srs_top_eco.png)

The picture shows run E2's top beside the upper reference macro, with only
the 34 rerouted nets, the wired spares, the reply and count registers and
no supply net drawn (`make eco-picture`).

| Figure | Release 1.4 (T16, R6) | Release 1.5 (E2, R8) | Goal |
|---|---|---|---|
| Cells added, removed, moved, resized by the ECO | | 0, 0, 0, 0 | 0 each |
| Nets rerouted | | 34 (16 new, 18 touched) | at most 34 |
| Spare cells wired | | 16 of the spine's 320 (groups 05, 21, 22) | |
| Masks changed | | M1 to M5, V1 to V4 | none from V5 up |
| Sign-off setup at SS, hold at FF, top | +15.7 ps, +6.8 ps | +15.6 ps, +6.9 ps | at least +10 ps, positive |
| Flat timing, setup at SS, hold at FF | +11.00 ps, +6.01 ps | +11.00 ps, +6.01 ps | at least +10 ps, positive |
| Partition clock pins, spread at SS and FF | 2.2 ps, 1.7 ps | 2.2 ps, 1.7 ps | at most 5 ps |
| Standard-cell power, top | 3.1513 mW | 3.1545 mW | at most 4.238 mW |
| Cells' own leakage, top | 0.006797 mW | 0.006797 mW | at most 0.01004 mW |
| Die's full-load power, idle share | 47.700 mW, 6.6% | 47.703 mW, 6.6% | at most 51.17 mW, 15% |
| Wire length, top | 318,621 um | 319,040 um | |

Still open after 1.5:

- The partition's layout-added cells miss their goal of 2,616 (3,359; three
  attempts are in `signoff/pending`). The partition did not change.
- The power-up with the core reset alone fails, as design review row E6
  records (`make powerup`).
- The new logic has no scan access, and no test pattern was made for the
  1.5 netlist; release 1.4's patterns expect the old capture of
  `ring_out[0]` and `ring_out[7]` (design review G10).
- `REPORT_HELD` is a sampled level: a report held for less than about one
  `ring_clk` cycle may never show (interface document).
- The twelve bench runs of the ECO's top took 85.6 s (`make eco-bench`) and
  107 s in sign-off's bench check on a loaded machine, against the 40 s that
  sign-off asks; sign-off only notes it (see Known limits).
- The held flop's D input loads `count[0]`, `count[1]` and `tail_held`;
  the worst paths through them lost 14 ps and keep +36.4 ps or more
  (`runs/E2.rst`, timed by the layout tool, not by sign-off apart).


## Release 1.4

Release 1.4 is a base-layer release that closes release 1.3's misses in
the layout, with the function, RTL, constraints and locked bench of 1.3.
Release 1.3 stays buildable from commit 1cf6a8a (run R5, whose final DEF
and GDS hashes `runs/R5.rst` lists): `git checkout 1cf6a8a` and `make
signoff SIGNOFF_FLAGS=--release` in a clean clone.

- **SRAM read registers beside their macros.** The accumulator's clock gate
  let global placement draw six read data registers 28 um from their
  macro's pins, round its far edge. The global placement stage now moves
  every read and bank select register of the accumulator and the ring that
  lies more than 12 um from its macros' pin edge, and their clock gate, into
  a region beside the pins, and holds it there for the legalizer; the gates
  stay. At the top, the reference store's bank and quarter selects now join
  its read registers in the strip beside the macros. The target check
  measures every read and bank select register at both levels and prints
  the five farthest; the farthest partition register is 12.8 um from its
  macro (27.9 um in 1.3, `runs/P13.rst` has the table before and after,
  `doc/images/srs_part_reads.png` the picture).
- **Partition clock pins within 5 ps.** One trunk net fed both rows of the
  partition clock H, and the router parted it 5.7 um north of the die's
  centre line, which left the south pair 7.7 ps late at SS
  (`scripts/clock_trace.tcl` traces the four paths stage by stage). Each
  row now has its own trunk from mirrored buffers beside the centre line, on
  M6 and M7 with double spacing (floorplan document, section Clocks).
- **Setup margin that the flow predicts.** The correlation of run R5
  (`runs/correlation_R5.rst`) found that the top's +3.9 ps was real (routing
  had left 3.9 ps, which recovery kept), and that the layout tool's
  extraction carries 7% more capacitance than sign-off's, which made the
  flow 4 to 5 ps pessimistic on most ends and up to 7 ps optimistic on a
  few at the top. The final parasitics are now extracted as sign-off does
  (`flow/common/extract.tcl`), and equal sign-off's. Recovery keeps its
  layout tool's extraction, so its kept slack is set from the measured
  offsets: 10 ps in the partition and 18 ps at the top
  (`runs/correlation_14.rst`). The top's repair after routing now aims at
  its 15 ps setup margin, and the partition gets a repair after routing too.
  Each level's configuration has a goal of at least +10 ps sign-off setup,
  set before the first 1.4 layout, and flat timing asks the same.
- **A route and a build that repeat.** A register file's abstract leaves a
  0.1 um strip of M4 open along its pins, where the macro's own rails end;
  the route stage obstructs M4 and V4 there, and the partition's route
  closes on its first draw (the retry loop stays as a guard and warns).
  The flat timing, clock-pin, idle-power and budget checks read the final
  parasitics as make prerequisites, and refuse a SPEF that was not extracted
  from the current final DEF (`runs/T16.rst` shows a refusal).
- **Leakage targets retired.** The two own targets on sign-off's whole
  `leakage_power_mw` were set on the wrong figure: the memory macros'
  Liberty leakage is 99.4% and 94.7% of it, and no layout step changes it.
  The cells' own leakage (`cell_leakage_mw`) measures the recovery and stays
  a sign-off goal.
- **Tests still owed.** Tests in new files kill the locked bench's surviving
  mutants but for three (`make mutant-tests`, see Known limits), and the
  power-up with the core reset alone is a bench case (`make powerup`), which
  fails as design review row E6 predicts: both resets must overlap.

![Partition read registers and spare cells](doc/images/srs_part_reads.png)

The picture shows run P13's partition with only its SRAM read and bank
select registers, their clock gates and the spare cells drawn among the
macros.

| Figure | Release 1.3 (P12, T14, R5) | Release 1.4 (P13, T16) | Goal |
|---|---|---|---|
| Sign-off setup at SS, partition, top | +12.9 ps, +3.9 ps | +14.5 ps, +15.7 ps | at least +10 ps |
| Sign-off hold at FF, partition, top | +3.6 ps, +9.8 ps | +6.0 ps, +6.8 ps | positive |
| Flat timing, setup at SS, hold at FF | +3.87 ps, +5.73 ps | +11.00 ps, +6.01 ps | at least +10 ps, positive |
| Partition clock pins, spread at SS and FF | 7.7 ps, 6.4 ps | 2.2 ps, 1.7 ps | at most 5 ps |
| Farthest SRAM read register, partition, top | 27.9 um, 7.5 um (read data only) | 12.8 um, 12.5 um (bank selects too) | at most 20 um |
| Standard-cell power, partition, top | 6.048 mW, 3.206 mW | 6.048 mW, 3.151 mW | at most 6.634, 4.238 mW |
| Cells' own leakage, partition, top | 0.00631 mW, 0.0066 mW | 0.00643 mW, 0.00680 mW | at most 0.00745, 0.01004 mW |
| Die's full-load power, idle share | 47.842 mW, 6.6% | 47.700 mW, 6.6% | at most 51.17 mW, 15% |
| Layout-added cells, partition, top | 3,530, 4,648 | 3,359, 4,179 | at most 2,616 (listed miss), 4,768 |
| Partition route | closed on the second draw | closed on the first draw | first draw |

The release run R6 (exit 0) and its hashes are in `runs/R6.rst`.

Still open after 1.4:

- The partition's layout-added cells miss their goal of 2,616 (3,359; three
  attempts are in `signoff/pending`).
- Top mutant 30 has no test (see Known limits), and the power-up with the
  core reset alone fails, as design review row E6 records.
- At the top, the flow reads `u_spine.u_report.tail_held` 7.4 ps better than
  sign-off (`runs/correlation_14.rst`), so the 18 ps that recovery keeps
  leaves about 0.6 ps above the +10 ps goal on that end.

## Release 1.3

Release 1.3 is a base-layer release. It folds release 1.2 into the sources,
designs spare cells into both levels, and recovers power and area, with the
function of 1.2, the locked bench and every target unchanged. The recovery
goals were set from release 1.2's results (run B1) before the first 1.3
layout and are checked at each level: by sign-off for the standard-cell
power and the cells' own leakage, and by the own checks for the die's
full-load power and the cells that the layout adds.

- **Fold.** `rtl/` and `tb/` hold release 1.2's register file and bench, and
  `tb/` equals the locked bench. The ECO stages, `scripts/eco_diff.py` and
  the `srs_top_eco` configuration stay for the next change and start from the
  released top; with no patch in `eco/`, every `eco-*` target and `ECO=1`
  say so and run nothing. The 1.2 cases' fail checks are now `make bench-old`
  (1.1's register file) and `make bench-broken` (`tests/broken/`), and the
  spine's ring and whole-spine unit benches follow 1.2's commit rule.
- **Spare cells.** 34 groups in the partition and 40 in the spine, each a
  NAND2, NOR2, inverter, AO21, a mux (AO22 and its select inverter, since the
  kit has no mux cell), a flop and a tie cell, 1% of each level's logic,
  spread with the logic and denser beside the spine's register file,
  scheduler and report path and the partition's control (floorplan
  document, section Spare cells). Inputs are tied low, outputs open, gates
  and ties dont_touch, flops free and outside the scan chains.
  `doc/spare_cells.tsv` is their map (`make spare-map`), which the hand-off
  ships and checks. The picture below shows the partition's groups among
  its macros (run R5).
- **Clock gates (power).** Sign-off's instance power of 1.2 put 94% of the
  spine's standard-cell power and 77% of the partition's in flops and the
  clock tree. The registers that the workload loads on a few percent of
  cycles now take a gated clock through `srs_clock_gate`, with the exact
  load condition as enable: the reference store, profile summer, sample
  input and BIST sequencer in the spine, and the accumulator's and ring's
  macro data registers and the memory collars in the partition. The
  scheduler's gates were taken out again, since MBIST mode holds their
  enables at 0 and left 86 endpoints unclocked.
- **Cells at their causes.** The scan stitch keeps each clock gate's flops
  together (1.2 had 1,142 of its hold-buffered ends on scan inputs, all
  between leaves of the tree); the repairs skip the layout tool's crosstalk
  cures, which added about a thousand buffers beside the top's blocks with
  no limit asking for them; hold repair pads only ends that miss the margin,
  and the partition's margin is 6 ps; the partition's constant macro pins
  take one tie per 8 pins, 2 um off the macro, in place of the 519 buffers
  behind synthesis' single tie.
- **Threshold recovery.** A stage after routing swaps LVT cells to RVT by
  setup slack (10 ps kept in the partition, 15 ps at the top), leaving
  untimed cells and the test controls' trees as repaired.
- **Outline.** The gates took the partition's scan-netlist cell area down
  2.5% (3,575 to 3,487 um2), so the outline was derived again from the 53%
  starting utilization: 99.9 by 172.8 um (17,263 um2, under the 17,422 um2
  ceiling), and the top's die follows at 235.764 by 354.24 um with 360 bump
  feed points a rail.
- **Tool commands.** The layout tool's own repair commands and options are
  behind the neutral hooks of `tools/repair_hooks.tcl`; the flow scripts keep
  to OpenROAD's commands.

![Partition spare cells](doc/images/srs_part_spares.png)

| Figure | Release 1.2 (B1, R4) | Release 1.3 (P12, T14) | Goal |
|---|---|---|---|
| Standard-cell power (sign-off), partition, top | 7.372 mW, 4.710 mW | 6.048 mW (-18.0%), 3.206 mW (-31.9%) | 10% lower at each level |
| Cells' own leakage (sign-off less the macros), partition, top | 0.0106 mW, 0.0144 mW | 0.0063 mW (-40.8%), 0.0066 mW (-53.7%) | 30% lower |
| Sign-off `leakage_power_mw`, partition, top | 1.8152 mW, 0.2722 mW | 1.8109 mW, 0.2644 mW | 30% lower: listed miss (macros) |
| Die's full-load standard-cell power (own workload) | 56.857 mW | 47.842 mW (-15.9%, R5) | 10% lower |
| Idle power, share of full load | 8.4% | 6.6% (R5) | at most 15% |
| Cells added by the layout, spares left out, partition | 3,489 | 3,530 | at most 2,616: listed miss |
| The same at the top | 7,152 (1.1's layout) | 4,648 (-35.0%) | at most 4,768 |
| Spare cells, partition, top | none | 272, 320 | about 1% of the logic |
| LVT share of placed cells, partition, top | 26.8%, 17.6% | 8.8%, 3.9% | |
| Clock power (sign-off), partition, top | 1.849 mW, 1.750 mW | 1.458 mW, 1.332 mW | |
| Setup at SS, hold at FF (sign-off), partition | +37.2 ps, +10.0 ps | +12.9 ps, +3.6 ps | no negative slack |
| The same at the top | +48.6 ps, +13.2 ps | +3.9 ps, +9.8 ps | no negative slack |
| Flat timing, setup at SS, hold at FF | +34.64 ps, +10.00 ps | +3.87 ps, +5.73 ps (R5) | no negative slack |
| Partition clock pins, spread at SS and FF | 1.4 ps, 1.3 ps | 7.7 ps, 6.4 ps (R5) | own limit 5 ps: fails, listed |
| Clock skew, port skew, top | 24.3 ps, 17.9 ps | 24.7 ps, 10.7 ps | |
| Wire length, partition, top | 291,941 um, 333,191 um | 305,083 um, 320,050 um | |
| Static drop, partition, top (estimates) | 0.55%, 1.43% | 0.52%, 1.43% | 1.0%, 1.5% |
| Die area, partition, top | 17,421 um2, 84,167 um2 | 17,263 um2, 83,517 um2 | partition at most 17,422 um2 |

`runs/R5.rst` has the full before-and-after table (`scripts/release_compare.py`)
and the cells by stage and cause; `runs/B1.rst` has 1.2's.

Still open after 1.3:

- Sign-off's whole `leakage_power_mw` cannot fall 30% at either level,
  because the memory macros' Liberty leakage is 99.4% of the partition's
  figure and 94.7% of the top's; the cells' own leakage meets the goal, and
  both whole-figure targets are listed misses in `signoff/pending`.
- The partition's layout-added cells miss their goal of 2,616 (3,530; three
  attempts are in `signoff/pending` and `runs/R5.rst`). The clock gates took
  1,013 enable muxes out of synthesis and tightened setup, and setup repair
  rebuilt more logic.
- One accumulator read data register stands 27.9 um from its macro's pins
  against the 20 um of the SRAM-read target (listed miss): its clock gate
  lets placement draw it away. The read stays registered in one cycle.
- Setup margin is thin at the top: +3.9 ps at sign-off and +3.87 ps in flat
  timing (1.2: +48.6 and +34.64 ps), after the recovery stage spent slack on
  RVT cells.
- The own check of the partition clock pins fails: the south pair arrives
  7.7 ps (SS) and 6.4 ps (FF) after the north pair, against the own limit of
  5 ps (1.2: 1.4 and 1.3 ps), so `make signoff` ended with exit 1 in run R5
  after both levels' SIGNOFF PASS. The cause in the narrower top was not
  traced; the row is in `signoff/pending`.
- Top mutant survivor 30 (a constant bit in `u_bist_seq.launch`, on a line
  this release did not edit) is new to this draw and has no test yet.

## Release 1.2

Release 1.2 is commit 9da4fc8: `git checkout 9da4fc8` and `make signoff
ECO=1` in a clean clone rebuild it (run R4), and its final DEFs then have
the SHA-256 b439ffc1... (top after the ECO) and fbaf8d66... (partition), as
`runs/R4.rst` lists in full. Release 1.3 folds it into the sources. It is a
functional ECO of the spine on the routed top of release 1.1. In 1.1 a `REF_COMMIT` that arrived while the reference was locked (an
occasion with a multiply still to do, or `mbist_mode` high) kept the ring's
one transfer open until the lock ended, so every other core register
request, settings writes and `MBIST_FAIL0` to `MBIST_FAIL3` reads included,
was refused for most of an occasion. In 1.2 the core carries every commit
out at once, holds the word and its address (`STATUS.REF_PENDING`) and
writes it when the lock ends; only a further commit or a `REF_ADDR` write
waits. A held word survives either reset alone. The interface document
(sections Register ring, Reference spectrum and Resets) gives the behaviour
and what 1.1 did; the release 1.2 plan in `doc/` gives the design, and the
design review table its review (E1 to E9).

The change was made the way an ECO is made on a frozen design:

- At commit 9da4fc8, `rtl/`, `tb/` and the flow scripts are 1.1's and still rebuild it. The RTL
  and bench changes are `eco/rtl.patch` and `eco/tb.patch`, which make
  applies to a copy in `build/eco/src` (`make eco-src`).
- The ECO is a scripted stage on 1.1's final top database as make rebuilds
  it: `scripts/eco_diff.py` finds the endpoints whose logic the patch
  changes and the least set of gates that makes the routed netlist compute
  what the patched synthesis computes, and `flow/top/eco_edit.tcl`,
  `eco_route.tcl` and `eco_finish.tcl` edit and place, route the touched
  nets and fill (`make eco-finish eco-gds eco-views`, into
  `build/srs_top_eco`). The partition is not touched.
- `signoff/srs_top_eco.toml` (level `srs_top_eco`) includes the locked limits
  of the top, a `[frozen]` table from 1.1's final top (ports, pins, pin
  order, outline, placement, clock tree; the removed gates listed by name)
  and the ECO's goals, set from the patch's netlist difference before the
  first routed ECO: at most 69 cells added, 40 removed, none moved, 300 nets
  rerouted.

| Figure | Release 1.1 | Run | Release 1.2 | Run |
|---|---|---|---|---|
| Register path closed during an occasion, longest | 19,676 ring cycles (196.8 us) | bench `commit_open` on 1.1 (then `make eco-bench-old`, now `make bench-old`) | 4 ring cycles (40 ns) | E1 (sign-off bench) |
| Cells added, removed, moved by the ECO; nets rerouted | | | 42, 20, 0; 179 | E1 |
| Top setup at SS, hold at FF (sign-off) | +46.3 ps, +13.2 ps | R3 | +48.6 ps, +13.2 ps | E1, R4 |
| Register skew, port skew (SS) | 23.9 ps, 17.4 ps | R3 | 24.3 ps, 17.9 ps | E1 |
| Flat timing, setup at SS, hold at FF | +34.64 ps, +10.00 ps | R3 | +34.64 ps, +10.00 ps | R4 |
| `rpt_tready` worst setup at SS (flat) | +49.8 ps | R3 | +49.7 ps | R4 |
| Partition clock pins, spread at SS and FF | 1.4 ps, 1.3 ps | R3 | 1.4 ps, 1.3 ps | R4 |
| Coverage (lines, branches) | 99.1%, 98.5% | T13 | 99.08%, 98.53% | E1 |
| Mutants (all, control) | 26 of 30, 18 of 20 | T13 | 26 of 30, 18 of 20, the same survivors | E1 |

Still open after 1.2: those of 1.1 below, and a metastable write pulse when
the asynchronous `mbist_mode` falls while a word is held, which no
simulation can show (1.1 took the same pin into its commit decision).

## Release 1.1

Release 1.1 is commit 82d3d69. Run R3, `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of that commit with an empty build folder, rebuilt both
levels to GDS and gave SIGNOFF PASS for the partition and for the top, both
with the release bars, and passed the project's own checks, the hand-off
constraints check and the budgets check (`runs/R3.rst`). Its final DEF and
GDS files are byte for byte those of runs P11 and T13, whose SHA-256
`runs/R3.rst` lists. At that commit `signoff/pending` listed nothing.

Release 1.1 changes the top only; the partition's RTL, netlist and layout
are those of release 1.0.

- The report output ends in a skid buffer with a registered ready, so
  `rpt_tready` reaches only the 68 registers of that stage (the flat timing
  check fails otherwise). Release 1.0 met that port's 480 ps input delay only
  by clocking the report queue's 29 leaf nets one buffer late (run T11). The
  stream rules, the holding of reports and the reset behaviour are in the
  interface document, section Report; the report latency is unchanged.
- No register sits behind a hand-placed clock delay. The spine's register
  skew and the port skew are back under 30 ps. The H that feeds the four
  partition clock pins (below) is three buffers that the clock stage's
  script places, not the tree builder; it carries the clock to the pins and
  adds no delay on purpose.
- The clock branches to the two east partitions were routed about 170 um
  round through the channel on M7, because the gcell column of their clock
  ports lay 94% under the partition abstract's blockage. The spine's east
  edge is now rounded down to a site, the route stage stops on a partition
  clock branch guided the long way, and the four partition clock pins are
  fed from an H of their own (run T13, floorplan document section Clocks).
- The GDS merge writes no time stamps, so a rebuild can be compared with the
  release by the SHA-256 of its files, which `make signoff` prints.

| Figure | Release 1.0 | Run | Release 1.1 | Run |
|---|---|---|---|---|
| Top setup at SS, hold at FF (sign-off) | +22.5 ps, +10.9 ps | R2 | +46.3 ps, +13.2 ps | T13, R3 |
| Flat timing, setup at SS, hold at FF | +17.36 ps, +10.00 ps | R2 | +34.64 ps, +10.00 ps | T13, R3 |
| `rpt_tready` worst setup at SS (flat) | +27.4 ps | T12 | +49.8 ps | T13, R3 |
| Spine register skew, SS | 53.4 ps | T12 | 23.9 ps | T13, R3 |
| Port skew, SS | 41.6 ps (limit 45.2 ps) | T12 | 17.4 ps | T13, R3 |
| Mean `clk` latency at the spine's registers, SS | 509 ps | T12 | 451 ps | T13, R3 |
| Partition clock pins nw, ne, sw, se, SS late | 240.6, 268.8, 231.7, 273.5 ps | T12 | 240.0, 239.8, 238.8, 238.6 ps | T13, R3 |
| Their spread at SS and FF | 41.8 ps, 33.5 ps | T12 | 1.4 ps, 1.3 ps | T13, R3 |
| Slew at those pins, SS | 23.4 to 120.9 ps | T12 | 22.1 to 22.9 ps | T13, R3 |
| Synthesized cells, placed cells (die) | 123,459, 148,791 | R2 | 123,641, 144,749 | T13, R3 |
| Search of one symbol, workload and worst case | 32,144, 36,272 cycles | R2 | 32,144, 36,272 cycles | T13, R3 |
| Report latency after the last symbol (bench range) | 111,092 to 115,220 cycles | R2 | 111,088 to 115,220 cycles | T13, R3 |

Release 1.0 stays buildable: it is commit 290d678, and `git checkout 290d678`
followed by `make signoff` in a clean clone rebuilds it (run R2). Its GDS
files carry the time they were written, so compare a rebuild of 1.0 by its
final DEFs: SHA-256 fbaf8d66a8354af1... (partition) and 569e1798cecfffb3...
(top) are those of run R2 and of runs P11 and T12.

Still open after 1.1: the listed misses and mutant survivors under Known
limits, the estimated macro power and drops, and DRC on sampled windows.

## Targets

This table holds release 1.5's figures at 904.2 ps. Release 1.6's, at
813.8 ps, are in its section above and in `runs/G10.rst`; every target not
named there as missed or unmeasured holds for it as well: the targets check
on run G10's layouts, and sign-off's bench, sdc, coverage and mutants checks
in runs P21 and T24. The search of one symbol takes at most 38,351 cycles
in release 1.6's bench (six profile reads).

Figures are from runs E2 and R8 (the ECO's top) of release 1.5 and P13
(the partition) and T16 (release 1.4's top) where the row names them, and otherwise from runs P12 and T14 of release
1.3, whose RTL and synthesis 1.4 keeps. Release 1.2's figures are in `runs/B1.rst` and
`runs/R4.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 904.2 ps | sign-off: partition +14.5 ps setup, +6.0 ps hold at FF; ECO's top +15.6 ps setup, +6.9 ps hold at FF (release 1.4's top +15.7, +6.8 ps; goal +10 ps setup at each level) | P13, E2 |
| Partition starting utilization | 53% | 52.93% (3,487 um2 of scan-netlist cells over 17,263 um2 of core less 10,674 um2 of macros) | P12 |
| Partition outline | at most 17,422 um2 | 17,263 um2, 99.9 by 172.8 um (derived again, see Partition outline) | P12 |
| Channels between partitions | at most 12 um | 8.64 um | T14 |
| Port budgets (samples, reports, ring and scan) | 400 ps, 480 ps, 4.0 ns | held in the constraints; the sdc and clocks checks pass at both levels | P12, T14 |
| SLVT share of cells | at most 28% | 0% at both levels | T14 |
| Static IR drop per rail | at most 2.5% added (1.0% partition, 1.5% top) | VDD 0.52% + 1.29% = 1.81%; VSS 0.50% + 1.43% = 1.92% (estimates: macro power from the specification) | P12, T14 |
| Idle standard-cell power | at most 15% of full load | 6.6% (3.13 of 47.70 mW) on the ECO's top | R8 |
| Reference read to multiplier | 5 cycles, equal in all four | 5 register stages in all four, traced in the final netlists | T14 |
| SRAM reads registered beside the macro | one cycle, within 20 um of the macro pins | one register deep; every read and bank select register measured: partition at most 12.8 um, top at most 12.5 um | P13, T16 |
| MBIST of 58 macros | at most 20,000 cycles | 5,177 | T14 (bench `mbist`) |
| Search of one symbol | at most 39,456 cycles | 32,144 (workload), at most 36,272 in every bench case | T14 |
| Scan chains | at most 400 flops, none crossing a partition | partition 16 chains of at most 227; spine 18 chains of at most 376; spare flops in none | T14 |
| Partition cells | at most 48,000 | 22,957 synthesized | P12 |
| Placed cells, whole die | about 111,000 | 137,472 (4 x 26,588 and 31,120 at the top), 592 of them spare cells; taps and fill not counted. See Placed cells below | P13, T16 |
| Spine cells | at most 30,000 | 26,621 (the top's netlist without the partitions) | T16 |
| Flat timing across both levels | no negative slack; own floor +10 ps setup | +11.00 ps setup (slow), +6.01 ps hold (fast), every mode, on the ECO's top | R8 |
| Scan shift through every chain | all chains flush | 82 of 82 on the ECO's netlist (the spare flops in none) | R8 |
| Mutants (all modules, control) | 85%, 70% | top 26 of 30, 18 of 20; partition 27 of 30, 18 of 20 | T14, P12 |
| Coverage (lines, branches) | 90%, 90% | top 99.08%, 98.50%; partition 99.49%, 98.79% | T14, P12 |
| Recovery goals of release 1.3 (ceilings in 1.4) | see Release 1.3 | met, but for the partition's layout-added cells (3,359, listed) | P13, T16 |

## Placed cells

The requirements plan about 111,000 placed cells. The count below is of
logic cells in the final netlists, taps and fill left out, as the targets
check counts them; `python3 scripts/cell_origins.py` gives it from a build.

| | Release 1.0 (R2) | Release 1.1 (T13) | Release 1.3 (P12, T14) |
|---|---|---|---|
| Synthesized: 4 partitions + spine | 4 x 23,970 + 27,579 = 123,459 | 4 x 23,970 + 27,761 = 123,641 | 4 x 22,957 + 26,661 = 118,489 |
| Added in each partition: clock tree, setup repair, hold repair, port buffers, other | 181, 2,095, 792, 215, 560 (+3,489 net of 354 removed) | the same | 254, 2,741, 740, 213, 140 (+3,530 net of 558 removed), and 272 spare cells |
| Added at the top: clock tree, setup repair, hold repair, slew and length repair, port buffers, other | 424, 4,456, 1,835, 4,543, 346, 21 (+11,376 net of 249 removed) | 363, 2,879, 2,608, 1,226, 347, 21 (+7,152 net of 292 removed) | 392, 3,218, 1,000, 162, 357, 21 (+4,648 net of 502 removed), and 320 spare cells |
| Placed | 148,791 | 144,749 | 138,665 (592 of them spare) |

Two things make the difference from the plan. The leading-edge rules took
the spine from 16,901 synthesized cells (run T9) to 27,579 (run T11), so the
synthesized design alone is 123,459 cells; with the spine of T9 it was
112,781. The layout steps then add buffers: about 3,500 in each partition
and 7,200 to 11,400 at the top, mostly setup, hold and slew repair. The
top's slew and length repair fell from 4,543 cells in 1.0 to 1,226 in 1.1.
In 1.1 the 1,226 come from two repairs, as the logs of run R3 show: the
detailed placement's repair added 224 buffers (the clock stage's setup
repair took 53 out), and the repair on extracted wires at the end of the
route stage added 1,041 and 14, mostly on nets into or over the partitions
and reference macros. Between the two releases neither repair's commands,
the constraints, the synthesis script nor the density margin changed, and
detailed placement saw nearly the same netlist, so the drop most likely
arose in the repair after routing, whose inputs changed with the new clock
stage (the report queue's delay buffers gone, the partition clock H added)
and the narrower spine. No log or netlist of a 1.0 build is kept, so 1.0's
4,543 cannot be split by stage and which change removed the 3,317 was not
traced. Release 1.2's ECO adds 42 cells to the top and removes 20; release
1.5's adds and removes none, and wires 16 of the spine's spare cells. The "other" cells are registers cloned by repair,
slew repair inside the partition and the scan output gates. Tap cells
are not counted; with taps and fill the partition holds 102,660 instances.

## Partition outline

The partition's outline follows from the starting utilization of 53%. At
RTL freeze its scan netlist measured 3,575 um2 of standard cells (23,970
cells) and its 14 macros 10,674 um2, which gave 100.818 by 172.8 um (17,421
um2, run C2), the outline limit of the specification. Release 1.3's clock
gates took the scan netlist down 2.5% to 3,487 um2, more than the 1% that
allows the outline to stand, so it was derived again: 3,487 / 0.53 + 10,674
= 17,254 um2, 99.9 by 172.8 um on the 0.054 um site, a die of 17,263 um2
(run P12), under the limit. The top's die follows at 235.764 by 354.24 um.

## Known limits

- Release 1.6 is not signed off. The locked bench runs `clk` at 0.904 ns
  only, so sign-off's power item, its drop analysis and the two power goals
  stay open at both levels (`signoff/pending`); the drop of this grade was
  not measured. The grade-power check stands in for the two power goals,
  on sign-off's power run scaled to the grade's clock.
- No release run was made for release 1.6, since its sign-off cannot pass
  with the release bars while those items are open.
- `REVISION` reads 1 in releases 1.5 and 1.6 alike, so software cannot tell
  the grades apart (design review H5).
- No MTBF is computed for the synchronizers at 813.8 ps, for the kit gives
  no metastability data, and no own check looks for cells between a
  synchronizer's two stages (design review H6).
- Flat timing (an own check) of run G10's layouts misses its +10 ps floor:
  -12.35 ps setup at the slow corner on the report outputs (`rpt_tdata[2]`);
  hold passes (+5.68 ps). The port budgets count from the register whose
  clock arrives nearest the mean. Sign-off times each corner in a session
  of its own and takes `u_resolve.path_product[25]` at the slow corner. The
  flat session holds both corners and takes one register for both,
  `u_resolve.delta[2]`, whose clock arrives 38 ps earlier at the slow
  corner, so the outputs' budget ends 38 ps earlier there. Reading each
  corner's constraints under a timer mode of its own did not change the
  pick (-12.37 ps); a session for each corner was not tried.
- The leading-edge rules cannot tell every case apart; the specification
  lists the cases with figures (section Leading edge), and three stay as
  listed misses of the model tests: two comb-8 paths with interleaved
  replicas, images split by a long prefix inside the occasion, and three
  one-symbol paths beyond lag 1,023 at noise 500 whose sidelobe crosses as
  a second run and is reported (12 of 90 such cases in
  `model/edge_sweep.py`, 2 of 90 at noise 1,000). A block-0 sidelobe that
  the copy rule moves can land on a block-1 sidelobe before the path and is
  reported there (delay 1,400 reported at 1,356 in the resolver's vectors),
  and with one symbol a block-0 second run holding no more than 128 times a
  sidelobe of the first path's part is taken for one (about 11.5 dB below
  the first path at block lags 200 and 500). A block-0 path with a
  later path in its replica class of block 1 is reported where it is
  judged against its image; with two symbols a later path at its copy lag
  still wins by the larger sum: `model/multipath_sweep.py` gives 25 and 34
  of 40 such cases (later path elsewhere in the class, and at the copy
  lag, where 4 of the 6 misses have two symbols and in the other two the
  rules took another lag before the copy rule), the rest reporting the
  later path or a replica of the block-0 path. With one symbol, a block-0 path 14 to 18 dB or more below
  a later path at its copy lag is taken for that path's echo, a block-0
  path's image taken as a path can be kept where a later path lies 1,024
  samples after it (3 of 24 seeds at 298 and 1,322), and a path at delay
  2,000 to 2,040 can be reported at its echo (specification, section What
  the rules cannot tell apart).
- Macro power and so the drop figures rest on the macros' typical-only
  Liberty and the specification's estimates; they are estimates.
- The sign-off's DRC runs on windows that it draws: 173 of the top's 864
  and 40 of the partition's 198 in each whole run. Four more draws of each
  level (seeds 2 to 5, DRC alone) passed too; how many distinct windows the
  draws covered together was not counted (run R1).
- The locked bench lets these mutants of the sign-off draws live: the
  top's 3, 18, 26, 30, 90, 96, 104 and 110 and the partition's 16, 17, 29,
  101 and 110 (runs T24, P21). The top's draw catches 26 of 30 and 16 of
  20, at or above its bars of 26 and 14. Tests in new files kill eleven of
  them outside the locked bench (`make mutant-tests`,
  `tests/mutants/*/README.rst`), among them top mutant 96, the resolver's
  copy check held true, by a two-symbol two-path case whose move only the
  copy check refuses, and top mutant 110, the 1,040 copy's strongest lag
  written outside its sets, by the resolver's unit bench; partition 17 is
  proved equivalent in function instead (the equivalence checker). Top mutant 104, the resolver's image capture enabled in every
  cycle, is proved equal at every resolver output by an own induction
  proof, given the profile sum's zero without `sum_valid` (proved) and no
  lag in four of the resolver's states (read from the design, not proved).
  Top mutant 10 of an earlier release 1.6 draw (its number names another
  change in T24's draw) is still killed on the current design by the
  top-level case `edge_1008_second`; its earlier proof runs at commit
  c8a8a52. Top mutant 105 of earlier releases went with the RTL it changed,
  and its test runs at commit fbad355.
- Partition mutant 26 (a saturation bound) is caught by the bench case
  `saturation`: the partition's whole runs with the release bars at the
  release commit caught 27 of 30 and 18 of 20, with survivors 16, 17, 28,
  100 and 108 left (run T13's record of the partition runs, and run R3). 1.0's GDS
  files carried their write time, so 1.0 rebuilds compare by DEF only.
- The top's Liberty views leave out its clock-to-clock and reset-port
  exceptions, so those arcs are timed as full single-cycle paths.
- The eleven bench runs take 31 to 52 s of RTL simulation together, with the
  machine's load (runs T9 to T13, 34.4 s in T13), and 58 s (partition) and
  65 s (top) in run R3 on a replacement machine with nothing else running,
  against the 40 s that the sign-off asks the runs to stay under; over 40 s
  the sign-off only notes it. Release 1.3's twelve runs took 134 s
  (partition) and 114 s (top) on a loaded machine (runs P12, T14). The
  benches were not shortened.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges
every level (`signoff help`). Only SIGNOFF PASS is signed off. The synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with
their versions and the steps that each one runs. The benches also need
Verilator, and the pictures and GDS merge use OpenROAD and KLayout.

## Use

| Command | What it does |
|---|---|
| `make test` | the reference model's tests, the generated cases' check and the unit benches |
| `make bench` | every top-level bench run in the simulator |
| `make part-place`, `make part-check` | the partition through detailed placement, and its floorplan check |
| `make part-equiv` | equivalence of the placed partition netlist with its RTL |
| `make top-place` | the top through detailed placement |
| `make part-gds`, `make top-gds` | both levels to GDS and the partition's views |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff` |
| `make signoff` | every level of the 1,228.8 MHz grade from a clean checkout with its hand-off views, the sign-off of `srs_part_1228` and `srs_top_1228`, the power feed points, the own checks, the hand-off constraints and budgets checks and the SHA-256 of the final layouts; add `SIGNOFF_FLAGS=--release` for the release bars |
| `make signoff ECO=1` | only while `eco/` holds a patch, which it does not at this commit: the partition and the released top rebuilt, the ECO applied, and both levels and the ECO's top (`srs_top_1228_eco`, whose configuration a metal change writes) signed off, with the own checks on the ECO's top, its clock-sink exceptions and masks; release 1.5's ECO is at 0eaa340 |
| `make eco-src`, `make eco-edits`, `make eco-finish eco-gds eco-views`, `make eco-bench`, `make eco-bench-old` | an ECO's patched sources, its spare wiring check, its stages into `build/srs_top_eco`, and its bench on the patched RTL and on release 1.4's RTL (where the new tests must fail); each says so and runs nothing while `eco/` holds no patch |
| `make eco-masks`, `make eco-except-check`, `make eco-spares-bad`, `make eco-picture` | the masks that the ECO changed against the released top, the `[frozen]` exceptions against the ECO's new clock sinks, the wiring check on a wrong wiring (must fail), and the ECO's picture |
| `make bench-old`, `make bench-broken` | the release 1.2 cases on release 1.1's register file, and the bench's checks on the broken copies of `tests/broken/`; each run must fail |
| `make path-classes` | the worst setup paths of each level at a placed stage, and of the flat design, grouped by launching and capturing unit (`CLASSES_STAGE`, `CLASSES_WIRES`) |
| `make mutant-tests-fold` | the mutants of release 1.6's folded logic against the locked bench and their unit bench |
| `make cell-causes` | the cells that each layout stage adds and removes, by cause, checked against sign-off's count |
| `make spare-map`, `make spare-map-check` | the spare cell map `doc/spare_cells.tsv` from the final DEFs, and its check |
| `make part-picture`, `make top-picture`, `make part-spares-picture` | the pictures in `doc/images` |
| `make checks` | the project's own checks (flat timing, scan shift, targets, idle and full-load power, partition clock pins) |
| `.ci/run` | what CI runs on every landing: lock, model and unit tests, the partition's mutant tests, the bench, coverage and mutants, the partition through detailed placement with its checks and equivalence, the top's synthesis, the MBIST map and the early sign-off of both levels, all of the 1,228.8 MHz grade, and the fold mutants |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: structure, schedule, arithmetic, CFAR, clocks and BIST |
| `doc/interface.rst` | ports, register ring, registers, report, resets and what happens where requests meet |
| `doc/floorplan.rst` | outlines, macro columns, pins, clock tree, power grid and scan |
| `doc/verification.rst` | the testbench and its runs |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `doc/release_1_6.rst` | the 1,228.8 MHz grade's plan: its paths, causes, fixes and goals |
| `doc/integration.rst` | hand-off views, clocks, test and known limits |
| `doc/mbist_map.rst` | each macro's fail bit, collar and controller (generated) |
| `doc/checks.rst` | the project's own checks |
| `runs/` | the run table and a record of each run that decided something |
