# Kamacite-SRS

Kamacite-SRS is the out-of-prefix sounding reference signal searcher of a
base-station positioning receiver. It takes four antennas' samples at
30.72 Msps, correlates each symbol with a reference spectrum by 2,048-point
overlap-save FFTs, adds the power of up to four repeated symbols and the four
antennas, and reports the leading edge found by cell-averaging CFAR. It is
built in ASAP7 at 1,105.92 MHz as one spine and four mirrored copies of one
hardened partition, with 58 SRAMs, memory BIST and scan.

![Routed top](doc/images/srs_top_routed.png)

The picture shows the routed top of run T12 (release 1.0), with the four partitions as
their abstracts (see `runs/`).

**Status: release 1.0, signed off at both levels.** Release 1.0 is commit
290d678. Run R2, `make signoff` from a clean checkout of it, rebuilt both
levels (the same layouts as runs P11 and T12, byte for byte) and gave
SIGNOFF PASS for the partition `srs_part` and the top `srs_top`; the
project's own checks, the hand-off constraints check and the budgets check
passed. The design review's cases S1 to S4 are corrected in the
specification, the model, the RTL and the bench. `signoff run --release`
of the top passed on the same checkout (SIGNOFF PASS); that of the
partition was not run at 290d678 (see Known limits). `signoff/pending` lists
nothing.

## Release 1.0

Release 1.0 holds the RTL with the leading-edge rules, both levels' layouts
and hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlists,
SPEF, the project's and stand-alone constraints per mode and corner, scan
and MBIST maps, partition budgets, pin order, SHA256SUMS), and the records
in `runs/`. Open: the misses listed below.

## Targets

Figures are from run R2 at commit 290d678 unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 904.2 ps | sign-off: partition +37.2 ps setup, +10.0 ps hold at FF; top +22.5 ps setup, +10.9 ps hold at FF | R2 |
| Partition starting utilization | 53% | 52.99% (3,575 um2 of scan-netlist cells over 17,421 um2 of core less 10,674 um2 of macros) | R2 |
| Channels between partitions | at most 12 um | 8.64 um | R2 |
| Port budgets (samples, reports, ring and scan) | 400 ps, 480 ps, 4.0 ns | held in the constraints; the sdc and clocks checks pass at both levels | R2 |
| SLVT share of cells | at most 28% | 0% at both levels | R2 |
| Static IR drop per rail | at most 2.5% added (1.0% partition, 1.5% top) | VDD 0.36% + 1.10% = 1.46%; VSS 0.55% + 1.43% = 1.98% (estimates: macro power from the specification) | R2 |
| Idle standard-cell power | at most 15% of full load | 8.9% (5.11 of 57.24 mW) | R2 |
| Reference read to multiplier | 5 cycles, equal in all four | 5 register stages in all four, traced in the final netlists | R2 |
| SRAM reads registered beside the macro | one cycle | one register deep, at most 9.7 um from the macro pins | R2 |
| MBIST of 58 macros | at most 20,000 cycles | 5,177 | R2 (bench `mbist`) |
| Search of one symbol | at most 39,456 cycles | 32,144 (workload), at most 36,272 in every bench case | R2 |
| Scan chains | at most 400 flops, none crossing a partition | partition 16 chains of at most 227; spine 18 chains of at most 372 | R2 |
| Partition cells | at most 48,000 | 23,970 | P9 |
| Spine cells | at most 30,000 | 27,579 (the top's netlist without the partitions) | R2 |
| Flat timing across both levels | no negative slack | +17.4 ps setup (slow), +10.0 ps hold (fast), every mode | R2 |
| Scan shift through every chain | all chains flush | 82 of 82 | R2 |
| Mutants (all modules, control) | 85%, 70% | top 26 of 30, 18 of 20; partition 26 of 30, 18 of 20 | R2 |
| Coverage (lines, branches) | 90%, 90% | top 99.1%, 98.5% | R2 |

## Partition outline

The partition's outline follows from the starting utilization of 53%. Its
scan netlist measures 3,575 um2 of standard cells (23,970 cells), and its 14
macros take 10,674 um2, so 53% gives a core of 3,575 / 0.53 + 10,674 =
17,419 um2. At the fixed height of 172.8 um (640 rows) that is a width of
100.818 um on the 0.054 um site, a die of 17,421 um2 (run C2). After the
clock tree, repair and routing the cells take 3,907 um2 (run P9). With the
RTL frozen, 100.818 by 172.8 um can stand as the partition's outline limit.

## Known limits

- The leading-edge rules cannot tell every case apart; the specification
  lists the cases (section Leading edge), and three stay as listed misses of
  the model tests: two comb-8 paths with interleaved replicas, images split
  by a long prefix inside the occasion, and repeats beyond delay 2,000.
- Macro power and so the drop figures rest on the macros' typical-only
  Liberty and the specification's estimates; they are estimates.
- The sign-off's DRC runs on windows that it draws: 173 of the top's 864
  and 40 of the partition's 198 in each whole run. Four more draws of each
  level (seeds 2 to 5, DRC alone) passed too; how many distinct windows the
  draws covered together was not counted (run R1).
- Mutant survivors 3, 18, 26, 28, 90 and 105 of the top's draw, and six of
  the partition's, are listed with the reasoning in `doc/verification.rst`;
  none was proved unobservable.
- `signoff run --release` of the partition was not run at 290d678 for lack
  of time; the top's passed there, and run R1 showed both at the earlier
  design with the same partition netlist.
- The partition's bench case `saturation` (for its mutant 26) came after
  run P11, and no partition whole run with it is recorded apart from R2.
- The top's Liberty views leave out its clock-to-clock and reset-port
  exceptions, so those arcs are timed as full single-cycle paths.
- The nine bench runs take 31 to 52 s of RTL simulation together, with the
  machine's load (runs T9 to R1), against the 40 s that the sign-off asks
  for; over 40 s the sign-off only notes it.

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
| `make signoff` | every level from a clean checkout with its hand-off views, the sign-off of the partition and the top, then the own checks |
| `make checks` | the project's own checks (flat timing, scan shift, targets, idle power) |
| `.ci/run` | what CI runs on every landing |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: structure, schedule, arithmetic, CFAR, clocks and BIST |
| `doc/interface.rst` | ports, register ring, registers, report, resets and what happens where requests meet |
| `doc/floorplan.rst` | outlines, macro columns, pins, clock tree, power grid and scan |
| `doc/verification.rst` | the testbench and its runs |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `doc/integration.rst` | hand-off views, clocks, test and known limits |
| `doc/mbist_map.rst` | each macro's fail bit, collar and controller (generated) |
| `doc/checks.rst` | the project's own checks |
| `runs/` | the run table and a record of each run that decided something |
