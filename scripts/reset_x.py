#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

MODELS = ["tb/models/icg_asap7.sv", "tb/models/fakeram_256x64.sv"]
HARNESS = "scripts/reset_x_tb.sv"


def simulate(simulator, sources, log, timeout):
    """Runs the harness and returns its summary, or the reason it has none."""
    command = shlex.split(simulator) + sources + ["--top", "reset_x_tb"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"ran past {timeout} s"
    text = open(log).read()
    if result.returncode != 0:
        return None, f"the simulator exited with {result.returncode}"
    summary = re.search(r"^CHECKED core (\d+) ring (\d+) status (\d+) words (\d+) unknown (\d+)$", text, re.M)
    if not summary:
        return None, "the harness printed no summary"
    counts = dict(zip(("core", "ring", "status", "words", "unknown"), map(int, summary.groups())))
    counts["lines"] = re.findall(r"^UNKNOWN .*$", text, re.M)
    return counts, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files, by default those of design.json")
    parser.add_argument("--netlist", default="build/flow/3_place.v")
    parser.add_argument("--liberty", nargs="+", default=os.environ.get("LIB_FILES", "").split())
    parser.add_argument("--models", nargs="+", default=MODELS, help="models of the clock gate and the SRAM")
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources and --top are added")
    parser.add_argument("--build", default="build/checks/reset")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if not args.simulator:
        print("reset x: no simulator command (set SIM or give --simulator)")
        return 1
    if not args.liberty:
        print("reset x: no Liberty files (set LIB_FILES or give --liberty)")
        return 1
    os.makedirs(args.build, exist_ok=True)
    rtl = args.rtl or json.load(open("design.json"))["files"]

    # CELL MODELS
    kit_models = os.path.join(args.build, "kit_cells.v")
    stubs = os.path.join(args.build, "physical_cells.v")
    try:
        known = cell_models.write_kit_models(args.liberty, args.models, kit_models,
                                             os.path.join(args.build, "kit_cells.log"))
        for path in args.models:
            known.update(cell_models.module_ports(open(path).read()))
        cell_models.write_stubs(args.netlist, known, stubs)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"reset x: {error}")
        return 1

    runs = [
        ("rtl", rtl + args.models + [HARNESS]),
        ("netlist", [kit_models, stubs] + args.models + [args.netlist, HARNESS]),
    ]
    failures = 0
    for name, sources in runs:
        missing = [path for path in sources if not os.path.exists(path)]
        log = os.path.join(args.build, f"{name}.log")
        if missing:
            counts, reason = None, f"{missing[0]} is missing"
        else:
            counts, reason = simulate(args.simulator, sources, log, args.timeout)
        if counts is None:
            print(f"reset x on the {name}: {reason} (see {log}): MISS")
            failures += 1
            continue
        good = counts["unknown"] == 0 and counts["core"] > 0 and counts["ring"] > 0 and counts["status"] > 0
        print(f"reset x on the {name}: {counts['core']} core cycles, {counts['ring']} ring cycles and "
              f"{counts['status']} status capture checked, {counts['words']} words out, "
              f"{counts['unknown']} unknown: {'ok' if good else 'MISS'}")
        for line in counts["lines"][:10]:
            print(f"  {line}")
        failures += not good
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
