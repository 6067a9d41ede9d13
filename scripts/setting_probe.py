#!/usr/bin/env python3
import argparse
import os
import re
import sys

from probe_runs import design_bench, run_probed

APPLIED = re.compile(r"^BENCH settings applied: (\d+) at a block start, (\d+) from the start bank on a drained slice, "
                     r"(\d+) after a drain\s*$", re.M)
RACES = re.compile(r"^BENCH races reached: (\d+), requests dropped as the slice drains: (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources, --top and plusargs are added")
    parser.add_argument("--models", nargs="+", default=["tb/models/icg_asap7.sv", "tb/models/fakeram_256x64.sv"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", help="these runs instead of the design's")
    parser.add_argument("--race", nargs="*", default=[], help="runs that must reach their core reset race")
    parser.add_argument("--drop-drain", nargs="*", default=[],
                        help="runs that must drop a request in the cycle in which the slice drains")
    parser.add_argument("--undrained", nargs="*", default=[],
                        help="runs in which no setting may be applied from the start bank on a drained slice")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if not args.simulator:
        sys.exit("setting probe: no simulator command (set SIM or give --simulator)")
    bench, period, sources = design_bench(args.design, args.models)
    runs = args.runs or [plusargs.split("=", 1)[1] for plusargs in bench["plusargs"]]
    os.makedirs(args.build, exist_ok=True)

    # RUNS
    checked = args.race + args.drop_drain + args.undrained
    misses = [f"{name}: not among the runs" for name in checked if name not in runs]
    rows = []
    for name in runs:
        log, text, miss = run_probed(args.simulator, args.build, bench, sources, period, "SETTING_PROBE", name,
                                     f"+test={name}", args.timeout)
        if miss:
            misses.append(miss)
        if text is None:
            continue
        applied = APPLIED.findall(text)
        races = RACES.findall(text)
        if len(applied) != 1 or len(races) != 1:
            misses.append(f"{name}: no single summary of the probe, so it was not built in (see {log})")
            continue
        at_start, from_bank, after_drain = (int(value) for value in applied[0])
        reached, dropped = (int(value) for value in races[0])
        rows.append((name, at_start, from_bank, after_drain, reached, dropped))
        if name in args.undrained and from_bank:
            misses.append(f"{name}: {from_bank} settings applied from the start bank on a drained slice")
        if name in args.race and not reached:
            misses.append(f"{name}: no core reset meets a raised acknowledge before a ring edge, so the race is "
                          f"not run")
        if name in args.drop_drain and not dropped:
            misses.append(f"{name}: no request falls in the cycle in which the slice drains")

    # REPORT
    print(f"{'run':16s} {'start':>6s} {'bank, drained':>14s} {'after drain':>12s} {'races':>6s} {'drop, drain':>12s}")
    for name, at_start, from_bank, after_drain, reached, dropped in rows:
        print(f"{name:16s} {at_start:6d} {from_bank:14d} {after_drain:12d} {reached:6d} {dropped:12d}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"setting probe: {len(rows)} of {len(runs)} runs probed, {len(misses)} misses")
    return 1 if misses or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
