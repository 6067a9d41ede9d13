#!/usr/bin/env python3
import argparse
import os
import re
import sys

from probe_runs import design_bench, run_probed

OCCUPANCY = re.compile(r"^BENCH queue occupancy max (\d+) of bound (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources, --top and plusargs are added")
    parser.add_argument("--models", nargs="+", default=["tb/models/icg_asap7.sv", "tb/models/fakeram_256x64.sv"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if not args.simulator:
        sys.exit("queue probe: no simulator command (set SIM or give --simulator)")
    bench, period, sources = design_bench(args.design, args.models)
    os.makedirs(args.build, exist_ok=True)

    # RUNS
    # Each run of the bench, built with the probe of the pilot queue's occupancy.
    misses = []
    rows = []
    for plusargs in bench["plusargs"]:
        name = plusargs.split("=", 1)[1] if "=" in plusargs else plusargs
        log, text, miss = run_probed(args.simulator, args.build, bench, sources, period, "QUEUE_PROBE", name, plusargs,
                                args.timeout)
        if miss:
            misses.append(miss)
        if text is None:
            continue
        occupancy = OCCUPANCY.findall(text)
        if len(occupancy) != 1:
            misses.append(f"{name}: no single occupancy line, so the probe was not built in (see {log})")
            continue
        highest, bound = (int(value) for value in occupancy[0])
        rows.append((name, highest, bound))
        if highest > bound:
            misses.append(f"{name}: {highest} entries in use, above the bound of {bound}")

    # REPORT
    print(f"{'run':14s} {'highest':>8s} {'bound':>6s}")
    for name, highest, bound in rows:
        print(f"{name:14s} {highest:8d} {bound:6d}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"queue probe: {len(rows)} of {len(bench['plusargs'])} runs probed, {len(misses)} misses")
    return 1 if misses or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
