#!/usr/bin/env python3
"""Setup slack correlation between the layout flow and sign-off."""

import argparse
import re
import statistics
import sys
from pathlib import Path


def signoff_slacks(path):
    """Endpoint setup slacks in ps from sign-off's sta.tsv or setup.rpt."""
    path = Path(path)
    if path.is_dir():
        path = path / "timing" / "func" / "SS" / "sta.tsv"
    slacks = {}
    if path.name.endswith(".tsv"):
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) >= 6 and fields[:2] == ["slack", "max"]:
                endpoint = fields[5]
                slack = 1000.0 * float(fields[4])
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    else:
        # The report names the endpoint's instance; the pin is the last one
        # before the data arrival time
        pin = endpoint = None
        late = False
        for line in path.read_text().splitlines():
            if line.startswith("Startpoint:"):
                pin = endpoint = None
                late = False
            if line.startswith("Path Type: max"):
                late = True
            found = re.search(r"[\^v] (\S+) \(", line)
            if found:
                pin = found.group(1)
            if line.rstrip().endswith("data arrival time") and endpoint is None:
                endpoint = pin
            found = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found and endpoint and late:
                slack = 1000.0 * float(found.group(1))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
                endpoint = None
    if not slacks:
        sys.exit(f"slack_correlation: no setup slack in {path}")
    return slacks


def flow_slacks(path):
    """Endpoint slacks in ps from a table of slack_correlation.tcl."""
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        sys.exit(f"slack_correlation: {path} is not an endpoint table")
    for line in lines[1:]:
        endpoint, slack = line.split("\t")
        slacks[endpoint] = float(slack)
    if not slacks:
        sys.exit(f"slack_correlation: {path} has no endpoint")
    return slacks


def cell(value):
    return "" if value is None else f"{value:+.2f}"


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of a level, its sta.tsv or its setup.rpt")
    parser.add_argument("--flow", required=True, help="table of the recovery stage's database and SPEF")
    parser.add_argument("--experiment", action="append", default=[], metavar="NAME=TABLE[@BASE]",
                        help="table of one experiment; BASE names the column it changes one factor of (default flow)")
    parser.add_argument("--count", type=int, default=50, help="worst sign-off endpoints to join")
    parser.add_argument("--tsv", help="joined table to write")
    parser.add_argument("--rst", help="RST tables to write")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff)
    columns = {"flow": flow_slacks(args.flow)}
    bases = {}
    for entry in args.experiment:
        name, _, rest = entry.partition("=")
        table, _, base = rest.partition("@")
        if not name or not table or name in columns or name in ("endpoint", "signoff", "difference"):
            sys.exit(f"slack_correlation: bad or repeated experiment {entry}")
        bases[name] = base or "flow"
        if bases[name] not in columns:
            sys.exit(f"slack_correlation: {name} names base {bases[name]}, which comes later or not at all")
        columns[name] = flow_slacks(table)
    print(f"slack_correlation: {len(signoff)} sign-off endpoints, columns {', '.join(columns)}")

    worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[: args.count]
    rows = []
    missing = {name: 0 for name in columns}
    for endpoint in worst:
        row = {"endpoint": endpoint, "signoff": signoff[endpoint]}
        for name, slacks in columns.items():
            row[name] = slacks.get(endpoint)
            if row[name] is None:
                missing[name] += 1
        row["difference"] = None if row["flow"] is None else row["flow"] - signoff[endpoint]
        rows.append(row)
    for name, count in missing.items():
        if count:
            print(f"slack_correlation: {name} lacks {count} of the {len(worst)} endpoints; give it more")

    names = list(columns)
    header = ["endpoint", "flow", "signoff", "difference"] + names[1:]
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("\t".join(header) + "\n")
            for row in rows:
                values = [row["endpoint"]] + [cell(row[name]) for name in header[1:]]
                out.write("\t".join(values) + "\n")
        print(f"slack_correlation: wrote {args.tsv}")

    # Each column against sign-off, and each experiment against its base
    summary = []
    for name in names:
        pairs = [(row[name], row["signoff"]) for row in rows if row[name] is not None]
        offsets = [value - reference for value, reference in pairs]
        shift = None
        if name in bases:
            steps = [row[name] - row[bases[name]] for row in rows if row[name] is not None and row[bases[name]] is not None]
            shift = statistics.mean(steps) if steps else None
        worst_value = min((row[name] for row in rows if row[name] is not None), default=None)
        summary.append([
            name, bases.get(name, ""), cell(shift), cell(worst_value),
            cell(statistics.mean(offsets)) if offsets else "",
            cell(min(offsets)) if offsets else "",
            cell(max(offsets)) if offsets else "",
            f"{sum(abs(offset) <= 3.0 for offset in offsets)}/{len(rows)}",
        ])
    summary_header = ["column", "base", "mean step", "worst", "mean offset", "most pessimistic", "most optimistic", "within 3 ps"]
    print(rst_table(summary_header, summary))
    print(f"sign-off worst of the {len(rows)}: {rows[0]['signoff']:+.2f} ps at {rows[0]['endpoint']}")

    if args.rst:
        table = [[f"``{row['endpoint']}``"] + [cell(row[name]) for name in header[1:]] for row in rows]
        Path(args.rst).write_text(rst_table(header, table) + "\n\n" + rst_table(summary_header, summary) + "\n")
        print(f"slack_correlation: wrote {args.rst}")


if __name__ == "__main__":
    main()
