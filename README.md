# Kamacite-SRS

Kamacite-SRS is the out-of-prefix sounding reference signal searcher of a
base-station positioning receiver. It takes four antennas' samples at
30.72 Msps, correlates each symbol with a reference spectrum by 2,048-point
overlap-save FFTs, adds the power of up to four repeated symbols and the four
antennas, and reports the leading edge found by cell-averaging CFAR. It is
built in ASAP7 at 1,105.92 MHz as one spine and four mirrored copies of one
hardened partition, with 58 SRAMs, memory BIST and scan.

![Routed top](doc/images/srs_top_routed.png)

The picture shows the routed top of run T7, with the four partitions as
their abstracts (see `runs/`).

**Status: not signed off.** Both levels are built at full size from the RTL
to GDS at the real clock, and both have had a whole sign-off. The partition
(run P8) fails only the gate-level simulation of the bench's BIST run, whose
injected macro fault misses the netlist's renamed instances. The top (run T8)
passes every layout, timing, DRC, LVS, drop and crossing check, and fails
gate-level simulation and the partition-level check. Idle power misses its
target at 15.6%. Every open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the run named beside them, at commit 968b68d unless
stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 904.2 ps | sign-off: partition +37.2 ps setup, +10.0 ps hold at FF; top +22.8 ps setup, +15.0 ps hold | P8, T8 |
| Partition starting utilization | 53% | 52.95% | P4 |
| Channels between partitions | at most 12 um | 8.64 um | C1 |
| Port budgets (samples, reports, ring and scan) | 400 ps, 480 ps, 4.0 ns | held in the constraints; the sdc check passes at the partition | P7 |
| SLVT share of cells | at most 28% | 0% in the partition | P4 |
| Static IR drop per rail | at most 2.5% (1.0% partition, 1.5% top) | partition 0.55%, top VDD 1.23% and VSS 1.44%, so 1.99% on VSS added (estimates: macro power from the specification) | P8, T8 |
| Idle standard-cell power | at most 15% of full load | 15.6% (9.62 of 61.74 mW; the CFAR's flops run ungated) | C1 |
| Reference read to multiplier | 5 cycles, equal in all four | 5 register stages in all four, traced in the final netlists | C1 |
| SRAM reads registered beside the macro | one cycle | one register deep, at most 9.7 um from the macro pins | C1 |
| MBIST of 58 macros | at most 20,000 cycles | 5,177 | bench `mbist`, commit 22daa2c |
| Search of one symbol | at most 39,456 cycles | 28,011 | bench `workload`, commit 22daa2c |
| Scan chains | at most 400 flops, none crossing a partition | partition 16 chains of at most 227; spine 14 chains of at most 392 | P6, T3 |
| Partition cells | at most 48,000 | 23,970 | P7 |
| Spine cells | at most 30,000 | 17,345 | synthesis at commit dbede3b |
| Flat timing across both levels | no negative slack | +11.8 ps setup (slow), +10.0 ps hold (fast), every mode | C1 |
| Scan shift through every chain | all chains flush | 78 of 78 | C1 |
| Mutants (all modules, control) | 85%, 70% | 26 of 30, 19 of 20 | mutant run at commit 22daa2c |
| Coverage (lines, branches) | 90%, 90% | 98.9%, 98.4% | P5 |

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
| `make signoff` | every level from a clean checkout, then the sign-off of the partition and the top |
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
