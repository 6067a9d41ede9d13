#!/usr/bin/env python3
import argparse
import sys

GROUPS = [
    ("all_paths", "every endpoint"),
    ("sram_read", "SRAM read, from the macros"),
    ("sram_write", "SRAM write, to the macros"),
    ("coarse_base", "coarse phase base, into the lane copies"),
    ("coarse_table", "coarse sine and cosine table, into the read registers"),
    ("coarse_lanes", "coarse sine and cosine, to the lanes"),
    ("test_phase_table", "test phases' sine and cosine, by bank, into every lane's products"),
    ("test_phase_select", "selected test phase, into the lane copies and phase sums"),
    ("test_phase_lanes", "selected sine and cosine, to the lanes"),
    ("window_sums", "window accumulators, every path in"),
    ("window_loop", "window loop, accumulator to accumulator"),
    ("unwrap_cycle", "unwrap cycle, into the residual"),
    ("unwrap_loop", "unwrap loop, residual to residual"),
]
REGIONS = ["lower_west", "lower_middle", "lower_east", "strip_west", "channel", "strip_east"]
BOXES = ["mouth", "channel", "core"]
READINGS = [("stored", "as the route stage left it"),
            ("first", "routed again by length, first routes"),
            ("rerouted", "routed again by length, after the rounds against overflow")]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class DumpError(Exception):
    pass


def read_dump(path, stage):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error}")
    dump = {"boxes": {}, "regions": {}, "registers": {}, "streams": [], "paths": {}, "none": [], "fill": {},
            "worst": None, "tns": None, "database": None, "stage": None, "routes": None}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if ended:
                raise ValueError
            if kind == "database" and len(fields) == 2:
                dump["database"] = fields[1]
            elif kind == "stage" and len(fields) == 2:
                dump["stage"] = fields[1]
            elif kind == "routes" and len(fields) == 2 and fields[1] in ("stored", "rerouted"):
                dump["routes"] = fields[1]
            elif kind == "box" and len(fields) == 6:
                dump["boxes"][fields[1]] = tuple(float(value) for value in fields[2:])
            elif kind == "region" and len(fields) == 8:
                values = [float(value) for value in fields[2:]]
                dump["regions"][fields[1]] = (tuple(values[:4]), values[4], values[5])
            elif kind == "registers" and len(fields) == 4:
                dump["registers"].setdefault(fields[1], []).append((fields[2], int(fields[3])))
            elif kind == "stream" and len(fields) == 6 and fields[1] in ("write", "read"):
                routed = None if fields[5] == "-" else float(fields[5])
                dump["streams"].append((fields[1], fields[2], int(fields[3]), float(fields[4]), routed))
            elif kind == "worst_slack" and len(fields) == 2:
                dump["worst"] = float(fields[1])
            elif kind == "total_negative_slack" and len(fields) == 2:
                dump["tns"] = float(fields[1])
            elif kind == "path" and len(fields) == 7:
                dump["paths"].setdefault(fields[1], []).append(
                    (int(fields[2]), float(fields[3]), float(fields[4]), fields[5], fields[6]))
            elif kind == "group" and len(fields) == 3 and fields[2] == "none":
                dump["none"].append(fields[1])
            elif kind == "fill" and len(fields) == 11:
                dump["fill"][(fields[1], fields[2], fields[3])] = (
                    int(fields[4]), float(fields[5]), float(fields[6]), float(fields[7]), float(fields[8]),
                    int(fields[9]), float(fields[10]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise DumpError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise DumpError(f"{path} ends early, so its session did not finish")
    if dump["stage"] != stage:
        raise DumpError(f"{path} is a dump of stage {dump['stage']}, not {stage}")
    for name in ("core", "cluster", "channel"):
        if name not in dump["boxes"]:
            raise DumpError(f"{path} gives no {name} box")
    for name in REGIONS:
        if name not in dump["regions"]:
            raise DumpError(f"{path} gives no region {name}")
        if dump["regions"][name][1] <= 0:
            raise DumpError(f"{path}: region {name} has no free core")
    for side in ("write", "read"):
        bits = [stream for stream in dump["streams"] if stream[0] == side]
        if not bits:
            raise DumpError(f"{path} finds no {side} stream net on the SRAMs")
        if stage == "route" and any(stream[4] is None for stream in bits):
            raise DumpError(f"{path} gives a {side} stream bit without its global route length")
    if dump["worst"] is None or dump["tns"] is None:
        raise DumpError(f"{path} gives no worst slack")
    for name, _ in GROUPS:
        if name in dump["none"]:
            raise DumpError(f"{path}: group {name} has no path or no register")
        if name not in dump["paths"]:
            raise DumpError(f"{path}: group {name} is missing")
    if stage == "route":
        if dump["routes"] is None:
            raise DumpError(f"{path} does not say whose routes it timed")
        readings = [reading for reading, _ in READINGS if reading != "stored" or dump["routes"] == "stored"]
        for reading in readings:
            for box in BOXES:
                for layer in LAYERS:
                    if (reading, box, layer) not in dump["fill"]:
                        raise DumpError(f"{path} gives no {reading} fill of {layer} in the {box} box")
    return dump


def stream_lines(place, route):
    lines = ["Streams to and from the SRAMs",
             "",
             "A bit is the net on a data pin with every net behind it through buffers and inverters. HPWL",
             "adds each net's half perimeter, and the route length the router's measure of its guides (those",
             "that the path groups after global route are timed on). Lengths in um.",
             "",
             f"{'stream':<30} {'bits':>5} {'placed HPWL':>12} {'route HPWL':>11} {'route length':>13}"]
    worst_lines = []
    for side, label in (("write", "write data (wd_in)"), ("read", "read data (rd_out)")):
        bits = [stream for stream in place["streams"] if stream[0] == side]
        routed = [stream for stream in route["streams"] if stream[0] == side] if route else []
        worst = max(bits, key=lambda stream: stream[3])
        cells = [f"{sum(stream[3] for stream in bits):>12.1f}"]
        worst_cells = [f"{worst[3]:>12.1f}"]
        worst_lines.append(f"{label}, worst placed bit: {worst[1]}")
        if routed:
            worst_routed = max(routed, key=lambda stream: stream[4])
            cells += [f"{sum(stream[3] for stream in routed):>11.1f}", f"{sum(stream[4] for stream in routed):>13.1f}"]
            worst_cells += [f"{worst_routed[3]:>11.1f}", f"{worst_routed[4]:>13.1f}"]
            worst_lines.append(f"{label}, worst routed bit: {worst_routed[1]}")
        else:
            cells += [f"{'-':>11}", f"{'-':>13}"]
            worst_cells += [f"{'-':>11}", f"{'-':>13}"]
        lines.append(f"{label + ', total':<30} {len(bits):>5} " + " ".join(cells))
        lines.append(f"{label + ', worst bit':<30} {'':>5} " + " ".join(worst_cells))
    return lines + [""] + worst_lines


def path_lines(dump, title):
    lines = [title,
             "",
             f"worst slack {dump['worst']:.1f} ps, total negative slack {dump['tns']:.1f} ps",
             "",
             f"{'group':<18} {'rank':>4} {'slack (ps)':>10} {'length (um)':>11}  startpoint -> endpoint"]
    for name, label in GROUPS:
        lines.append(f"{name:<18} {label}")
        for rank, slack, length, start, end in dump["paths"][name]:
            lines.append(f"{'':<18} {rank:>4} {slack:>10.1f} {length:>11.1f}  {start} -> {end}")
    return lines


def region_lines(place, route):
    lines = ["Density by region",
             "",
             "Core is the region's area less the SRAMs, their halos and hard blockages. Cells are the cells with",
             "a timing view, spares included, taps and end caps left out. The units are those of the registers",
             "whose centre lies in the region, at placement.",
             "",
             f"{'region':<13} {'x (um)':>15} {'y (um)':>15} {'core (um2)':>10} {'placed cells':>12} {'ratio':>6}"
             f" {'routed cells':>12} {'ratio':>6}  registers by unit"]
    for name in REGIONS:
        box, core, cells = place["regions"][name]
        routed_cells = f"{route['regions'][name][2]:>12.1f} {route['regions'][name][2] / core:>6.2f}" \
            if route else f"{'-':>12} {'-':>6}"
        units = ", ".join(f"{unit} {count}" for unit, count in place["registers"].get(name, [])[:4])
        lines.append(f"{name:<13} {box[0]:>7.1f}-{box[2]:<7.1f} {box[1]:>7.1f}-{box[3]:<7.1f} {core:>10.1f} "
                     f"{cells:>12.1f} {cells / core:>6.2f} {routed_cells}  {units}")
    core = sum(place["regions"][name][1] for name in REGIONS)
    cells = sum(place["regions"][name][2] for name in REGIONS)
    routed_total = f"{sum(route['regions'][name][2] for name in REGIONS):>12.1f}" if route else f"{'-':>12}"
    lines.append(f"{'all':<13} {'':>15} {'':>15} {core:>10.1f} {cells:>12.1f} {cells / core:>6.2f} {routed_total}")
    return lines


def congestion_lines(route):
    box = route["boxes"]
    lines = ["Congestion after global route",
             "",
             "Wires are the tracks that global routes take through a gcell on a layer, as a share of its",
             "tracks. Used adds blockages, the grid and the layer adjustment, so a gcell under an SRAM reads",
             "100%. Overflow counts the tracks used beyond 100%. The mouth box runs from 10 um below the",
             "cluster's halo to 10 um above the SRAMs' lower edge, 5 um beyond either pin edge of the channel",
             f"(x {box['channel'][0]:.1f} to {box['channel'][2]:.1f} um, cluster from y {box['cluster'][1]:.1f} um).",
             ""]
    for reading, label in READINGS:
        if reading == "stored" and route["routes"] != "stored":
            lines += ["stored: the database holds no global routes", ""]
            continue
        lines.append(f"{reading}: {label}")
        lines.append(f"  {'box':<8} {'gcells':>7}" + "".join(f" {layer:>6}" for layer in LAYERS)
                     + f" {'wires':>6} {'used':>6} {'max wires':>9} {'max used':>8} {'overflow':>8}")
        for name in BOXES:
            entries = [route["fill"][(reading, name, layer)] for layer in LAYERS]
            capacity = sum(entry[1] for entry in entries)
            usage = sum(entry[2] for entry in entries)
            wires = sum(entry[5] for entry in entries)
            shares = "".join(f" {entry[5] / entry[1] * 100 if entry[1] else 0:>5.1f}%" for entry in entries)
            lines.append(f"  {name:<8} {entries[0][0]:>7}{shares} {wires / capacity * 100:>5.1f}% "
                         f"{usage / capacity * 100:>5.1f}% {max(entry[6] for entry in entries) * 100:>8.0f}% "
                         f"{max(entry[3] for entry in entries) * 100:>7.0f}% {sum(entry[4] for entry in entries):>8.0f}")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--place", required=True)
    parser.add_argument("--route")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        place = read_dump(args.place, "place")
        route = read_dump(args.route, "route") if args.route else None
    except DumpError as error:
        sys.exit(f"placement figures: {error}")

    cluster = place["boxes"]["cluster"]
    lines = ["Placement report",
             "",
             f"placed       {place['database']}",
             f"global route {route['database'] if route else 'not measured, no database given'}",
             f"core         x {place['boxes']['core'][0]:.3f} to {place['boxes']['core'][2]:.3f}, "
             f"y {place['boxes']['core'][1]:.3f} to {place['boxes']['core'][3]:.3f} um",
             f"cluster      x {cluster[0]:.3f} to {cluster[2]:.3f}, y {cluster[1]:.3f} to {cluster[3]:.3f} um, "
             "halos included",
             f"channel      x {place['boxes']['channel'][0]:.3f} to {place['boxes']['channel'][2]:.3f} um "
             "between the pin edges",
             ""]
    lines += stream_lines(place, route) + [""]
    lines += path_lines(place, "Setup at SS, functional mode, after placement (ideal clocks, placement estimates)")
    lines.append("")
    if route:
        whose = "the route stage's" if route["routes"] == "stored" else "new ones by length"
        lines += path_lines(route, f"Setup at SS, functional mode, after global route (built tree, {whose} global routes)")
        lines.append("")
    lines += region_lines(place, route) + [""]
    if route:
        lines += congestion_lines(route)
    else:
        lines += ["Congestion after global route", "", "not measured, no database given", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"placement figures: wrote {args.output}")


if __name__ == "__main__":
    main()
