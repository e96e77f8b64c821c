#!/usr/bin/env python3
# Scan shift through every chain of the routed netlists

import argparse
import os
import re
import shlex
import subprocess
import sys

import cell_models

PART_CHAINS = 16
ANTENNAS = 4
COMPARE_CYCLES = 256


class CannotRun(Exception):
    pass


def chain_lengths(path):
    """Flops of each chain in a stitch map (chain, order, flop)"""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain map {path}")
    lengths = {}
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "chain\torder\tflop":
            raise CannotRun(f"{path} has no chain, order and flop columns")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            chain, order = int(fields[0]), int(fields[1])
            if order != lengths.get(chain, 0):
                raise CannotRun(f"{path} line {number}: chain {chain} skips to order {order}")
            lengths[chain] = order + 1
    return lengths


def expected_lengths(part_map, top_map):
    """Length of each top scan port: the partition chains of antennas 0 to 3, then the spine's"""
    part = chain_lengths(part_map)
    if sorted(part) != list(range(PART_CHAINS)):
        raise CannotRun(f"{part_map} has chains {sorted(part)}, not 0 to {PART_CHAINS - 1}")
    expected = {}
    for antenna in range(ANTENNAS):
        for chain, length in part.items():
            expected[antenna * PART_CHAINS + chain] = length
    for chain, length in chain_lengths(top_map).items():
        if chain in expected:
            raise CannotRun(f"{top_map} names chain {chain}, which is a partition's")
        expected[chain] = length
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the models, file list and log")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--part-map", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs the file list, without plusargs")
    arguments = parser.parse_args()

    try:
        for path in (arguments.top_netlist, arguments.part_netlist):
            if not os.path.isfile(path):
                raise CannotRun(f"no netlist {path}")
        expected = expected_lengths(arguments.part_map, arguments.top_map)
        print(f"scan shift: {len(expected)} chains in the maps, the longest {max(expected.values())} flops")

        # Cell models, then the file list that the command names
        os.makedirs(arguments.build, exist_ok=True)
        models = os.path.join(arguments.build, "cells.v")
        count = cell_models.write_models([arguments.top_netlist, arguments.part_netlist], models)
        print(f"scan shift: models of {count} kit cells from Liberty")
        files = [models, "tb/macros/srs_fault_pkg.sv", "tb/macros/fakeram_256x128.sv",
                 "tb/macros/fakeregfile_128x64.sv", "rtl/srs_pkg.sv", arguments.part_netlist,
                 arguments.top_netlist, "scripts/scan_shift_tb.sv"]
        with open(os.path.join(arguments.build, "files.f"), "w") as file:
            file.write("\n".join(files) + "\n")

        # Shift long enough to see the longest chain and then compare a
        # stretch as long again
        cycles = 2 * max(max(expected.values()), COMPARE_CYCLES) + COMPARE_CYCLES
        command = shlex.split(arguments.simulator) + [f"+cycles={cycles}"]
        log_path = os.path.join(arguments.build, "shift.log")
        print(f"scan shift: {' '.join(command)}")
        measured = {}
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan shift:"):
                    print(line.rstrip())
                match = re.match(r"chain (\d+) (?:length (\d+)|no data)$", line.strip())
                if match:
                    measured[int(match.group(1))] = int(match.group(2) or 0)
            status = process.wait()
        if status != 0:
            raise CannotRun(f"the simulation ended with {status}, see {log_path}")
        if not measured:
            raise CannotRun(f"no chain was measured, see {log_path}")
    except (CannotRun, OSError, cell_models.cell_library.LibertyError) as error:
        print(f"scan shift: FAIL, cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    # Judge each chain against its map
    passed = failed = 0
    for chain in sorted(set(expected) | set(measured)):
        want = expected.get(chain)
        got = measured.get(chain)
        if got is None:
            verdict, detail = "FAIL", "not measured"
        elif want is None:
            verdict, detail = "FAIL", f"{got} flops, and no chain in the maps"
        elif got == 0:
            verdict, detail = "FAIL", f"no data came out, map has {want} flops"
        elif got != want:
            verdict, detail = "FAIL", f"{got} flops shifted, map has {want}"
        else:
            verdict, detail = "PASS", f"{got} flops"
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
            print(f"{verdict}  chain {chain}: {detail}")
    print(f"scan shift: {passed} of {len(expected)} chains shifted their map's length, data inverted at every flop")
    print(f"FIGURE scan_chains_shifted {passed}")
    print(f"FIGURE scan_chains_failed {failed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
