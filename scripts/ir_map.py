#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

from report_files import plain, read_text

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_COLUMNS = ["instance", "cell", "total_w"]
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V", re.M)
WORST_LINE = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", re.M)
DEF_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
HALO = re.compile(r"\+ HALO (\d+) (\d+) (\d+) (\d+)")


def fail(text):
    sys.exit(f"ir map: {text}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# SIGN-OFF FILES
def read_power(path):
    rows = csv.reader(read_text(path, fail).splitlines(), delimiter="\t")
    header = next(rows, None)
    if header is None or any(column not in header for column in POWER_COLUMNS):
        fail(f"{path}: expected the columns {', '.join(POWER_COLUMNS)}, found {header}")
    name_at, cell_at, watts_at = (header.index(column) for column in POWER_COLUMNS)
    power = {}
    for line, row in enumerate(rows, start=2):
        if len(row) != len(header):
            fail(f"{path} line {line}: {len(row)} fields, expected {len(header)}")
        power[plain(row[name_at])] = (row[cell_at], number(row[watts_at], f"{path} line {line}"))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_voltage(path):
    rows = csv.reader(read_text(path, fail).splitlines())
    header = next(rows, None)
    if header != VOLTAGE_HEADER:
        fail(f"{path}: expected the header {','.join(VOLTAGE_HEADER)}, found {header}")
    nodes = []
    for line, row in enumerate(rows, start=2):
        if len(row) != len(VOLTAGE_HEADER):
            fail(f"{path} line {line}: {len(row)} fields, expected {len(VOLTAGE_HEADER)}")
        where = f"{path} line {line}"
        nodes.append((plain(row[0]), number(row[3], where), number(row[4], where), number(row[5], where)))
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def read_log(path):
    text = read_text(path, fail)
    supply = SUPPLY_LINE.search(text)
    worst = WORST_LINE.search(text)
    if not supply or not worst:
        fail(f"{path}: no supply voltage or worst-case drop line")
    return number(supply.group(1), path), number(worst.group(1), path)


# LAYOUT
def read_macro_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in read_text(path, fail).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (number(words[1], path), number(words[3], path))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return {macro: size for macro, size in sizes.items() if macro in blocks}


# Only the sections ahead of the special nets are read, because the routed nets make up most of the file.
def read_def(path, rails, macro_sizes):
    layout = {"units": None, "die": None, "notches": [], "pins": {rail: [] for rail in rails}, "macros": {}}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SPECIALNETS" or words[0] == "NETS":
                break
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = number(words[3], path)
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, point)) for point in DEF_POINT.findall(line)]
                if len(points) != 2:
                    fail(f"{path}: only a rectangular die area is read")
                layout["die"] = points
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                read_statement(layout, section, statement, macro_sizes)
                statement = ""
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA statement")
    return to_microns(layout)


def read_statement(layout, section, statement, macro_sizes):
    words = statement.split()
    if section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
        points = [tuple(map(int, point)) for point in DEF_POINT.findall(statement)]
        layout["notches"].append(tuple(points[0] + points[1]))
    elif section == "PINS" and len(words) > 4 and words[3] == "NET" and words[4] in layout["pins"]:
        place = PLACED.search(statement)
        if not place:
            return
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, x0, y0, x1, y1 in PIN_SHAPE.findall(statement):
            box = oriented(orient, int(x0), int(y0), int(x1), int(y1))
            layout["pins"][words[4]].append((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    elif section == "COMPONENTS" and len(words) > 2 and words[2] in macro_sizes:
        place = PLACED.search(statement)
        if not place:
            return
        width, height = macro_sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo = HALO.search(statement)
        margins = tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0)
        layout["macros"][plain(words[1])] = (int(place.group(1)), int(place.group(2)), width, height, margins)


def oriented(orient, x0, y0, x1, y1):
    flips = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if orient not in flips:
        fail(f"pin orientation {orient} is not handled")
    sx, sy = flips[orient]
    xs, ys = sorted((sx * x0, sx * x1)), sorted((sy * y0, sy * y1))
    return xs[0], ys[0], xs[1], ys[1]


def to_microns(layout):
    units = layout["units"]
    (x0, y0), (x1, y1) = layout["die"]
    layout["die"] = (x0 / units, y0 / units, x1 / units, y1 / units)
    layout["notches"] = [tuple(value / units for value in box) for box in layout["notches"]]
    for rail, shapes in layout["pins"].items():
        layout["pins"][rail] = [(layer, x0 / units, y0 / units, x1 / units, y1 / units)
                                for layer, x0, y0, x1, y1 in shapes]
    macros = {}
    for name, (x, y, width, height, (left, bottom, right, top)) in layout["macros"].items():
        macros[name] = (x / units, y / units, x / units + width, y / units + height,
                        (left / units, bottom / units, right / units, top / units))
    layout["macros"] = macros
    return layout


# REGIONS
def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def build_regions(layout):
    regions = []
    macros = layout["macros"]
    if macros:
        boxes = [(x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]) for x0, y0, x1, y1, halo in macros.values()]
        cluster = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        regions.append(("macros", lambda name, x, y: name in macros))
        regions.append((f"cells among macros ({cluster[0]:.1f}..{cluster[2]:.1f}, {cluster[1]:.1f}..{cluster[3]:.1f})",
                        lambda name, x, y: inside(cluster, x, y)))
    die = layout["die"]
    notch = next((box for box in layout["notches"] if box[2] >= die[2] - 1e-3 and box[3] >= die[3] - 1e-3), None)
    if notch:
        split = notch[1]
        regions.append((f"rest of upper arm (y >= {split:.1f})", lambda name, x, y: y >= split))
        regions.append((f"lower arm (y < {split:.1f})", lambda name, x, y: True))
    elif macros:
        # A rectangle has no notch, so its core is cut at the bottom of the SRAM cluster's halo instead.
        split = cluster[1]
        regions.append((f"beside the cluster (y >= {split:.1f})", lambda name, x, y: y >= split))
        regions.append((f"below the cluster (y < {split:.1f})", lambda name, x, y: True))
    else:
        regions.append(("core", lambda name, x, y: True))
    return regions


# ANALYSIS
def rail_nodes(nodes, power, supply, ground):
    table = []
    missing = 0
    for name, x, y, volts in nodes:
        cell, watts = power.get(name, ("?", 0.0))
        if name not in power:
            missing += 1
        drop = volts if ground else supply - volts
        table.append({"name": name, "cell": cell, "x": x, "y": y, "drop": drop, "current": watts / supply})
    if missing == len(nodes):
        fail("no instance of the voltage file is in the power table")
    return table, missing


def nearest_source(pins, x, y):
    best = None
    for layer, x0, y0, x1, y1 in pins:
        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if best is None or distance < best[0]:
            best = (distance, layer, x0, x1, y0, y1)
    return best


def print_table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for row in rows:
        print("| " + " | ".join(str(value) for value in row) + " |")
    print()


def report_rail(rail, table, missing, supply, logged, layout, regions, options):
    total = sum(node["current"] for node in table)
    worst = max(table, key=lambda node: node["drop"])
    # Fill cells sit on the worst rail segment at the same voltage as the cell that loads it, so the
    # largest load within 1 um and 10 uV is named instead.
    worst = max((node for node in table if node["drop"] >= worst["drop"] - 1e-5
                 and math.hypot(node["x"] - worst["x"], node["y"] - worst["y"]) <= 1.0),
                key=lambda node: node["current"])
    print(f"## {rail}")
    print()
    print(f"Total current {total * 1e3:.3f} mA ({total * supply * 1e3:.2f} mW at {supply:.3f} V) over "
          f"{len(table)} instance nodes" + (f", {missing} of them without power" if missing else "") + ".")
    print(f"Worst drop {worst['drop'] * 1e3:.3f} mV ({100 * worst['drop'] / supply:.3f} %) at "
          f"({worst['x']:.3f}, {worst['y']:.3f}) on {worst['name']} ({worst['cell']}, "
          f"{worst['current'] * 1e6:.2f} uA), against {logged * 1e3:.2f} mV in the log.")
    if layout and layout["pins"][rail]:
        shapes = [pin for pin in layout["pins"][rail] if pin[0] == options.source_layer] or layout["pins"][rail]
        distance, layer, x0, x1, y0, y1 = nearest_source(shapes, worst["x"], worst["y"])
        print(f"Nearest source shape: {layer} x {x0:.2f}..{x1:.2f}, y {y0:.2f}..{y1:.2f}, {distance:.2f} um away "
              f"(of {len(shapes)} shapes on {options.source_layer}).")
    print()

    near = []
    for node in table:
        distance = math.hypot(node["x"] - worst["x"], node["y"] - worst["y"])
        if distance <= options.radius and node["current"] > 0:
            near.append((node, distance))
    near.sort(key=lambda item: -item[0]["current"])
    print(f"Instances within {options.radius:g} um of the worst node, by current ({len(near)} in all, "
          f"{sum(node['current'] for node, _ in near) * 1e6:.1f} uA):")
    print()
    print_table(["instance", "cell", "x um", "y um", "distance um", "current uA", "drop mV"],
                [(node["name"], node["cell"], f"{node['x']:.3f}", f"{node['y']:.3f}", f"{distance:.2f}",
                  f"{node['current'] * 1e6:.2f}", f"{node['drop'] * 1e3:.3f}") for node, distance in near[:options.top]])

    if regions:
        sums = defaultdict(lambda: [0.0, None])
        for node in table:
            label = next(label for label, test in regions if test(node["name"], node["x"], node["y"]))
            entry = sums[label]
            entry[0] += node["current"]
            if entry[1] is None or node["drop"] > entry[1]["drop"]:
                entry[1] = node
        print_table(["region", "current mA", "share", "max drop mV", "at"],
                    [(label, f"{sums[label][0] * 1e3:.3f}", f"{100 * sums[label][0] / total:.1f} %",
                      f"{sums[label][1]['drop'] * 1e3:.3f}", f"({sums[label][1]['x']:.2f}, {sums[label][1]['y']:.2f})")
                     for label, _ in regions if label in sums])

    tiles = defaultdict(lambda: [0.0, 0.0, 0])
    for node in table:
        key = (int(node["x"] // options.tile), int(node["y"] // options.tile))
        tile = tiles[key]
        tile[0] += node["current"]
        tile[1] = max(tile[1], node["drop"])
        tile[2] += 1
    ranked = sorted(tiles.items(), key=lambda item: -item[1][1])[:options.tiles]
    print(f"Tiles of {options.tile:g} um with the largest drop:")
    print()
    print_table(["x um", "y um", "current uA", "max drop mV", "nodes"],
                [(f"{x * options.tile:g}..{(x + 1) * options.tile:g}", f"{y * options.tile:g}..{(y + 1) * options.tile:g}",
                  f"{tile[0] * 1e6:.1f}", f"{tile[1] * 1e3:.3f}", tile[2]) for (x, y), tile in ranked])


def main():
    parser = argparse.ArgumentParser(description="Print the static drop of one sign-off run: worst node, the "
                                                 "instances around it, and current and drop by region and tile.")
    parser.add_argument("run", help="sign-off run folder of one layout, holding ir/ and power/")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the supply pins and the regions")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macro sizes")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="rails whose drop is a rise above 0 V")
    parser.add_argument("--source-layer", default="M9", help="pin layer that feeds the grid")
    parser.add_argument("--radius", type=float, default=5.0, help="um around the worst node")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--tiles", type=int, default=8, help="tiles listed")
    options = parser.parse_args()
    if options.radius <= 0 or options.tile <= 0 or options.top < 1 or options.tiles < 1:
        fail("radius, tile, top and tiles must be positive")

    power = read_power(f"{options.run}/power/instances.tsv")
    logs = {rail: read_log(f"{options.run}/ir/{rail}.log") for rail in options.rails}
    nodes = {rail: read_voltage(f"{options.run}/ir/{rail}.voltage.csv") for rail in options.rails}

    # The ground rail's log gives 0 V as its supply, so every rail takes the largest one.
    supply = max(volts for volts, _ in logs.values())
    if supply <= 0:
        fail("no rail log gives a supply voltage above 0 V")

    layout = None
    regions = []
    if options.def_file:
        layout = read_def(options.def_file, options.rails, read_macro_sizes(options.lef))
        regions = build_regions(layout)

    print(f"# Static drop of {options.run}")
    print()
    for rail in options.rails:
        table, missing = rail_nodes(nodes[rail], power, supply, rail in options.ground)
        report_rail(rail, table, missing, supply, logs[rail][1], layout, regions, options)


if __name__ == "__main__":
    main()
