#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ["clk", "ring_clk"]
CORNERS = ["ss", "tt", "ff"]


def pin_body(text, pin, path):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"clock views: {path} has no pin {pin}")
    depth = 1
    index = match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        sys.exit(f"clock views: the pin {pin} in {path} does not close")
    return text[match.end():index]


def interpolate(points, values, x):
    if len(points) != len(values) or len(points) < 2:
        raise ValueError("table and index differ in length")
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if low <= x <= high:
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)
    raise ValueError(f"{x} lies outside the index")


def read_view(path, transition):
    """Pin capacitance and the rising clock-tree paths of each clock at one input transition."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clock views: cannot read {path}: {error}")
    templates = {}
    for match in re.finditer(r'lu_table_template\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', match.group(2))
        if index and "input_net_transition" in match.group(2):
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    view = {}
    for clock in CLOCKS:
        body = pin_body(text, clock, path)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", body, re.M)
        if not capacitance:
            sys.exit(f"clock views: the pin {clock} in {path} has no capacitance")
        paths = {}
        for kind in ("max", "min"):
            found = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;\s*cell_rise\(\s*(\w+)\s*\)\s*\{"
                              r'\s*values\s*\(\s*"([^"]*)"\s*\)', body, re.S)
            if not found or found.group(1) not in templates:
                sys.exit(f"clock views: {path} gives no {kind} clock-tree path of {clock} on a transition index")
            try:
                values = [float(value) for value in found.group(2).split(",")]
                paths[kind] = interpolate(templates[found.group(1)], values, transition)
            except ValueError as error:
                sys.exit(f"clock views: {path}, {kind} clock-tree path of {clock}: {error}")
        view[clock] = (float(capacitance.group(1)), paths["max"], paths["min"])
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of a layout's timing views")
    parser.add_argument("--reference", help="folder of the released layout's views, to compare with")
    parser.add_argument("--top", default="cpr_slice")
    parser.add_argument("--transition", type=float, default=20.0, help="ps at the clock pin")
    parser.add_argument("--insertion-tolerance", type=float, default=10.0, help="ps, for clk")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.10, help="share, for clk")
    args = parser.parse_args()

    misses = []
    print(f"{'clock':10s} {'corner':6s} {'pin (fF)':>9s} {'max (ps)':>9s} {'min (ps)':>9s}"
          + ("   reference pin, max, min" if args.reference else ""))
    for corner in CORNERS:
        view = read_view(f"{args.views}/{args.top}_{corner}.lib", args.transition)
        reference = read_view(f"{args.reference}/{args.top}_{corner}.lib", args.transition) if args.reference else None
        for clock in CLOCKS:
            capacitance, late, early = view[clock]
            line = f"{clock:10s} {corner.upper():6s} {capacitance:9.1f} {late:9.1f} {early:9.1f}"
            if reference:
                ref_capacitance, ref_late, ref_early = reference[clock]
                line += f"   {ref_capacitance:.1f}, {ref_late:.1f}, {ref_early:.1f}"
                if clock == "clk":
                    if abs(late - ref_late) > args.insertion_tolerance or abs(early - ref_early) > args.insertion_tolerance:
                        misses.append(f"clk at {corner.upper()} reaches its registers in {late:.1f}/{early:.1f} ps "
                                      f"against {ref_late:.1f}/{ref_early:.1f} ps, over {args.insertion_tolerance:.0f} ps apart")
                    if abs(capacitance - ref_capacitance) > args.capacitance_tolerance * ref_capacitance:
                        misses.append(f"clk at {corner.upper()} loads its driver with {capacitance:.1f} fF against "
                                      f"{ref_capacitance:.1f} fF, over {100 * args.capacitance_tolerance:.0f}% apart")
            print(line)
    for miss in misses:
        print(f"MISS  {miss}")
    if args.reference:
        print(f"clock views: {'fail' if misses else 'pass'}, {len(misses)} misses against {args.reference}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
