#!/usr/bin/env python3
"""Standard-cell power and leakage of a level at the grade's clock, from
sign-off's own power run on the bench's clock.

Sign-off prices the workload that the locked bench runs with clk at its own
period, and leaves its power item open where that period is not the
constraints'. Its per-instance report still holds each cell's internal,
switching and leakage power. The switching activity of a cycle-accurate run
scales with the clock, so the dynamic part is scaled by the ratio of the two
periods, and leakage is taken as it stands. Memory macros and hardened
blocks are left out, as the goals leave them out."""

import argparse
import csv
import sys

BLOCKS = ("fakeram_", "fakeregfile_", "srs_part")


class CannotRun(Exception):
    pass


def cell_power(path):
    """Dynamic and leakage power of the standard cells in W"""
    dynamic = 0.0
    leakage = 0.0
    cells = 0
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w"):
                if field not in (rows.fieldnames or []):
                    raise CannotRun(f"{path} has no column {field}")
            for row in rows:
                if row["cell"].startswith(BLOCKS):
                    continue
                dynamic += float(row["internal_w"]) + float(row["switching_w"])
                leakage += float(row["leakage_w"])
                cells += 1
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if cells == 0:
        raise CannotRun(f"{path} lists no standard cell")
    return dynamic, leakage, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the level")
    parser.add_argument("--bench-period", type=float, required=True, help="the workload's clk period, ns")
    parser.add_argument("--target-period", type=float, required=True, help="the grade's clk period, ns")
    parser.add_argument("--power-max", type=float, required=True, help="standard-cell power goal, mW")
    parser.add_argument("--leakage-max", type=float, required=True, help="cells' leakage goal, mW")
    arguments = parser.parse_args()

    try:
        if arguments.bench_period <= 0 or arguments.target_period <= 0:
            raise CannotRun("the periods must be positive")
        dynamic, leakage, cells = cell_power(arguments.instances)
    except CannotRun as error:
        print(f"grade power: FAIL, cannot run: {error}")
        print("0 passed, 2 failed")
        return 1

    scale = arguments.bench_period / arguments.target_period
    power_mw = 1e3 * (dynamic * scale + leakage)
    leakage_mw = 1e3 * leakage
    print(f"grade power: {arguments.level}, {cells} instances besides the macros in {arguments.instances}")
    print(f"grade power: {1e3 * dynamic:.4f} mW dynamic at {arguments.bench_period} ns, "
          f"scaled by {scale:.4f} to {arguments.target_period} ns; {leakage_mw:.5f} mW leakage")
    verdicts = [
        ("cell_power", power_mw <= arguments.power_max,
         f"{power_mw:.3f} mW at {arguments.target_period} ns, at most {arguments.power_max} mW"),
        ("cell_leakage", leakage_mw <= arguments.leakage_max,
         f"{leakage_mw:.5f} mW, at most {arguments.leakage_max} mW"),
    ]
    for name, ok, text in verdicts:
        print(f"{'PASS' if ok else 'FAIL'}  {arguments.level} {name}: {text}")
    print(f"FIGURE {arguments.level}_cell_power_mw {power_mw:.4f}")
    print(f"FIGURE {arguments.level}_cell_leakage_mw {leakage_mw:.5f}")
    passed = sum(1 for _, ok, _ in verdicts if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
