# Kamacite-SRS

Kamacite-SRS is the out-of-prefix sounding reference signal searcher of a
base-station positioning receiver. It takes four antennas' samples at
30.72 Msps, correlates each symbol with a reference spectrum by 2,048-point
overlap-save FFTs, adds the power of up to four repeated symbols and the four
antennas, and reports the leading edge found by cell-averaging CFAR. It is
built in ASAP7 at 1,105.92 MHz as one spine and four mirrored copies of one
hardened partition, with 58 SRAMs, memory BIST and scan.

![Placed partition](doc/images/srs_part_placed.png)

The picture shows the placed partition of run P4 (see `runs/`).

**Status: not signed off.** The trial netlist is complete at full size and
both levels are placed at the real clock. The whole sign-off of either level
has not been run yet, and every open item is listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 904.2 ps | partition routed +16.8 ps setup, +23.6 ps hold; top placed -22.8 ps | P4, T3 |
| Partition starting utilization | 53% | 52.95% | P4 |
| Channels between partitions | at most 12 um | 10.8 um | T3 |
| Port budgets (samples, reports, ring and scan) | 400 ps, 480 ps, 4.0 ns | in the constraints; early sign-off passes | T3 |
| SLVT share of cells | at most 28% | 0% (partition) | P4 |
| Static IR drop per rail | at most 2.5% | not measured yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Reference read to multiplier | 5 cycles, equal in all four | 5 register stages by construction, checked in the spine's unit bench | |
| SRAM reads registered beside the macro | one cycle | by RTL structure; placement not checked yet | |
| MBIST of 58 macros | at most 20,000 cycles | 5,177 | bench `mbist` |
| Search of one symbol | at most 39,456 cycles | 28,011 | bench `workload` |
| Scan chains | at most 400 flops, none crossing a partition | partition 16 chains of at most 295; spine 14 chains | P4, T3 |
| Partition cells | at most 48,000 | 24,505 | P4 synthesis |
| Spine cells | at most 30,000 | 16,287 | spine synthesis |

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
| `.ci/run` | what CI runs on every landing |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: structure, schedule, arithmetic, CFAR, clocks and BIST |
| `doc/interface.rst` | ports, register ring, registers, report, resets and what happens where requests meet |
| `doc/floorplan.rst` | outlines, macro columns, pins, clock tree, power grid and scan |
| `doc/verification.rst` | the testbench and its runs |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `runs/` | the run table and a record of each run that decided something |
