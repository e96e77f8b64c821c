#!/usr/bin/env python3
# Activity of the idle and full-load windows of the workload, on the final netlists

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

import cell_models

VERILATOR_OPTIONS = ["--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique",
                     "--x-assign", "unique", "--output-split", "20000", "--top-module", "srs_tb",
                     "--prefix", "Vpower", "-o", "power_sim", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
MACRO_MODELS = ["tb/macros/srs_fault_pkg.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"]
WINDOWS = ("idle", "full")


class CannotRun(Exception):
    pass


def say(text):
    print(f"power activity: {text}", flush=True)


def snapshot(inputs, folder):
    """Copy the inputs, so that the simulation and the power analysis see the same netlists"""
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for role, path in inputs.items():
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
        copies[role] = os.path.join(folder, role + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[role])
    return copies


def source_list(mode, design_path, copies, models):
    """Bench files around the netlists; with the partition alone, the spine stays RTL"""
    with open(design_path) as file:
        design = json.load(file)
    # Compare by file name, since the ECO's design lists a patched copy of the sources
    macro_names = {os.path.basename(path) for path in MACRO_MODELS}
    bench = [path for path in design["bench"]["files"] if os.path.basename(path) not in macro_names]
    if mode == "top":
        rtl = [path for path in design["files"] if os.path.basename(path) == "srs_pkg.sv"]
        netlists = [copies["part_netlist"], copies["top_netlist"]]
    else:
        rtl = [path for path in design["files"] if os.path.basename(path) != "srs_part.sv"]
        netlists = [copies["part_netlist"]]
    missing = [path for path in rtl + bench if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"no file {missing[0]}, which {design_path} names")
    if not rtl:
        raise CannotRun(f"{design_path} names no srs_pkg.sv")
    return [models, *MACRO_MODELS, *rtl, *netlists, *bench, "scripts/power_windows.sv"]


def fix_window(path, begin, end, scale):
    """Count time from the window's start, since the dump counts high and low
    time from zero, and scale it from the bench's clock to the design's"""
    duration = round((end - begin) * scale)
    temporary = path + ".tmp"
    pattern = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)")

    def times(match):
        high = min(duration, round(int(match.group(2)) * scale))
        return f"(T0 {duration - high}) (T1 {high})"

    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("(DURATION "):
                line = f"(DURATION {duration})\n"
            elif "(T0 " in line:
                line = pattern.sub(times, line)
            target.write(line)
    os.replace(temporary, path)
    return duration


def clock_scale(design):
    """Timing target over the bench's period of the first clock: the bench
    runs the clock at its own period, and the windows are priced at the target"""
    with open(design) as file:
        clocks = json.load(file)["clocks"]
    period, target = float(clocks[0]["period_ns"]), float(clocks[0]["target_ns"])
    if period <= 0 or target <= 0:
        raise CannotRun(f"{design} gives no period and target for {clocks[0].get('port')}")
    return target / period


def main():
    parser = argparse.ArgumentParser(description="activity of the workload's power windows")
    parser.add_argument("--build", required=True)
    parser.add_argument("--mode", choices=("top", "partition"), required=True,
                        help="top: both final netlists; partition: the routed partition in the RTL top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--design", default="designs/srs_top.json", help="the top's design, for its bench and RTL")
    arguments = parser.parse_args()

    try:
        inputs = {"part_netlist": arguments.part_netlist, "part_spef": arguments.part_spef}
        if arguments.mode == "top":
            inputs.update(top_netlist=arguments.top_netlist, top_spef=arguments.top_spef)
        else:
            say("no final top yet, so the routed partition runs inside the RTL top and only its power is judged")
        copies = snapshot(inputs, os.path.join(arguments.build, "inputs"))
        say(f"inputs copied to {arguments.build}/inputs: {', '.join(inputs.values())}")

        # Models and build
        models = os.path.join(arguments.build, "cells.v")
        netlists = [copies["part_netlist"]] + ([copies["top_netlist"]] if arguments.mode == "top" else [])
        # The RTL's clock gates take the kit's gate, whose model comes from Liberty as well
        count = cell_models.write_models(netlists, models, extra=["ICGx2_ASAP7_75t_R"])
        say(f"models of {count} kit cells from Liberty")
        files = os.path.join(arguments.build, "files.f")
        with open(files, "w") as file:
            file.write("\n".join(source_list(arguments.mode, arguments.design, copies, models)) + "\n")
        objects = os.path.join(arguments.build, "obj")
        command = ["verilator", *VERILATOR_OPTIONS, "-j", arguments.threads, "-Mdir", objects, "-f", files,
                   "scripts/power_harness.cpp"]
        say("building the workload simulation, a few minutes")
        with open(os.path.join(arguments.build, "build.log"), "w") as log:
            if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
                raise CannotRun(f"the build failed, see {arguments.build}/build.log")

        # Run the workload; the bench's own verdict must be a pass
        windows = os.path.join(arguments.build, "windows")
        shutil.rmtree(windows, ignore_errors=True)
        os.makedirs(windows)
        run = [os.path.join(objects, "power_sim"), "+test=workload", "+seed=1", "+verilator+seed+1",
               "+verilator+rand+reset+2", f"+windows={windows}"]
        say("running the workload")
        lines = []
        with open(os.path.join(arguments.build, "run.log"), "w") as log:
            process = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if "power windows:" in line or " armed" in line or "report 1 received" in line:
                    print(line.rstrip(), flush=True)
            status = process.wait()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if status or verdicts[-1:] != ["BENCH PASS"]:
            raise CannotRun(f"the workload did not pass (exit {status}), see {arguments.build}/run.log")

        # Windows
        spans = {}
        with open(os.path.join(windows, "windows.tsv")) as file:
            for line in file.read().splitlines()[1:]:
                name, begin, end = line.split("\t")
                spans[name] = (int(begin), int(end))
        scale = clock_scale(arguments.design)
        say(f"bench clock scaled by {scale:.4f} to the design's timing target")
        for name in WINDOWS:
            if name not in spans:
                raise CannotRun(f"the run gave no {name} window")
            duration = fix_window(os.path.join(windows, name + ".saif"), *spans[name], scale)
            say(f"{name} window from {spans[name][0] / 1e3:.1f} ns, {duration / 1e3:.1f} ns long at the target clock")
    except (CannotRun, OSError, KeyError, ValueError, cell_models.cell_library.LibertyError) as error:
        print(f"power activity: FAIL, cannot run: {error}")
        return 1
    say(f"activity of both windows in {windows}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
