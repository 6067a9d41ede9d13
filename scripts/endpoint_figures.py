#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_figures import SLVT_SHARE_LIMIT, stage_row  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"endpoint figures: cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        sys.exit(f"endpoint figures: {path} is cut off (no 'end' line)")
    dump = {"endpoints": [], "cells": [], "groups": [], "flavours": {}, "head": {}}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "endpoint":
                dump["endpoints"].append((fields[1], float(fields[2]), fields[3]))
            elif kind == "cell":
                dump["cells"].append((fields[1], fields[2]))
            elif kind == "group":
                slack = None if fields[2] == "none" else float(fields[2])
                dump["groups"].append((fields[1], slack, fields[3:]))
            elif kind == "flavour":
                dump["flavours"][fields[1]] = int(fields[2])
            elif kind in ("database", "constraints", "parasitics", "check"):
                dump["head"][kind] = fields[1]
            elif kind in ("worst", "total", "endpoints"):
                dump["head"][kind] = float(fields[1])
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            sys.exit(f"endpoint figures: {path} line {number} is not understood: {line}")
    for key in ("check", "worst", "total", "endpoints"):
        if key not in dump["head"]:
            sys.exit(f"endpoint figures: {path} has no '{key}' line")
    if dump["head"]["endpoints"] != len(dump["endpoints"]):
        sys.exit(f"endpoint figures: {path} lists {len(dump['endpoints'])} endpoints of "
                 f"{dump['head']['endpoints']:.0f}")
    return dump


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    return pin.split(".", 1)[0]


def table(title, rows):
    lines = [title, f"{'':<22}{'endpoints':>10}{'worst ps':>10}{'total ps':>11}"]
    for name, (count, worst, total) in sorted(rows.items(), key=lambda item: item[1][1]):
        lines.append(f"{name:<22}{count:>10}{worst:>10.1f}{total:>11.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sum an endpoint dump by unit and refine row, with the path groups "
                                     "and, for setup, the cells on the failing paths by Vt flavour.")
    parser.add_argument("dump", help="dump of scripts/report_endpoints.tcl")
    args = parser.parse_args()
    dump = read(args.dump)
    head = dump["head"]
    lines = [f"{head['check']} on {head.get('database')} with {head.get('constraints')}",
             f"worst {head['worst']:.1f} ps, total {head['total']:.1f} ps, "
             f"{len(dump['endpoints'])} endpoints under zero slack"]

    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    by_row = defaultdict(lambda: [0, 0.0, 0.0])
    for pin, slack, _ in dump["endpoints"]:
        for key, rows in ((unit_of(pin), by_unit), (stage_row(pin.rsplit("/", 1)[0]) or "outside the rows", by_row)):
            entry = rows[key]
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            entry[2] += slack
    if dump["endpoints"]:
        lines += [""] + table("by unit", by_unit) + [""] + table("by refine row", by_row)

    lines += ["", "path groups (worst slack, ps)"]
    for name, slack, pins in dump["groups"]:
        text = "none" if slack is None else f"{slack:.1f}"
        lines.append(f"{name:<22}{text:>10}  {' -> '.join(pins)}")

    if head["check"] == "setup":
        flavours = dump["flavours"]
        total = sum(flavours.values())
        if not total:
            sys.exit("endpoint figures: the dump counts no cells by flavour")
        on_paths = defaultdict(int)
        for _, master in dump["cells"]:
            match = FLAVOUR.search(master)
            on_paths[match.group(1) if match else "other"] += 1
        headroom = int(SLVT_SHARE_LIMIT * total) - flavours.get("SL", 0)
        lines += ["", f"cells {total}: " + ", ".join(f"{f} {flavours.get(f, 0)} ({100.0 * flavours.get(f, 0) / total:.1f}%)"
                                                       for f in ("SL", "L", "R")),
                  f"SLVT headroom to {100 * SLVT_SHARE_LIMIT:.0f}%: {headroom} cells",
                  f"logic cells on the failing paths: {len(dump['cells'])}, "
                  + ", ".join(f"{f} {count}" for f, count in sorted(on_paths.items())),
                  f"not yet SLVT among them: {len(dump['cells']) - on_paths.get('SL', 0)}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
