#!/usr/bin/env python3
"""Hand-off constraints against the project's, by slack"""

import argparse
import sys
from pathlib import Path

TOLERANCE_PS = 0.5


def read_figures(path):
    worst = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 4:
            ports[(fields[3], fields[1])] = fields[2]
        else:
            raise ValueError(f"{path}:{number}: unread line: {line!r}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise ValueError(f"{path}: figures missing")
    return worst, ports


def difference(first, second):
    if first == "none" and second == "none":
        return 0.0
    if "none" in (first, second):
        return float("inf")
    return abs(float(first) - float(second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", type=Path, required=True, help="figures of the project's constraints")
    parser.add_argument("--handoff", type=Path, required=True, help="figures of the hand-off constraints")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", type=Path, help="also write the table here")
    args = parser.parse_args()

    print("handoff sdc check: worst slacks in ps, project constraints against hand-off constraints")
    header = (f"{'level':<9} {'mode':<6} {'corner':<6} {'setup project':>13} {'setup hand-off':>14} "
              f"{'hold project':>12} {'hold hand-off':>13} {'ports':>5} {'worst port diff':>15}  verdict")
    rows = [header, "-" * len(header)]
    failed = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level}_{mode}_{corner}"
                try:
                    project_worst, project_ports = read_figures(args.project / f"{name}.tsv")
                    handoff_worst, handoff_ports = read_figures(args.handoff / f"{name}.tsv")
                except (OSError, ValueError) as error:
                    rows.append(f"{level:<9} {mode:<6} {corner:<6} FAIL, cannot compare: {error}")
                    failed.append(name)
                    continue

                problems = []
                for check in ("setup", "hold"):
                    if "none" in (project_worst[check], handoff_worst[check]):
                        problems.append(f"no {check} path")
                    elif difference(project_worst[check], handoff_worst[check]) > TOLERANCE_PS:
                        problems.append(f"worst {check}")
                if set(project_ports) != set(handoff_ports):
                    problems.append("port lists differ")
                port_diff = 0.0
                worst_key = None
                for key in sorted(set(project_ports) & set(handoff_ports)):
                    gap = difference(project_ports[key], handoff_ports[key])
                    if gap > port_diff:
                        port_diff, worst_key = gap, key
                if port_diff > TOLERANCE_PS:
                    problems.append(f"{worst_key[1]} at {worst_key[0]}: {project_ports[worst_key]} "
                                    f"against {handoff_ports[worst_key]}")
                verdict = "PASS" if not problems else "FAIL " + ", ".join(problems)
                if problems:
                    failed.append(name)
                rows.append(f"{level:<9} {mode:<6} {corner:<6} {project_worst['setup']:>13} {handoff_worst['setup']:>14} "
                            f"{project_worst['hold']:>12} {handoff_worst['hold']:>13} {len(project_ports) // 2:>5} "
                            f"{port_diff:>15.4f}  {verdict}")

    for row in rows:
        print(row)
    if args.table:
        args.table.write_text("\n".join(rows) + "\n")
    total = len(args.levels) * len(args.modes) * len(args.corners)
    print(f"{total - len(failed)} passed, {len(failed)} failed (tolerance {TOLERANCE_PS} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
