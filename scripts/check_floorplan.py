#!/usr/bin/env python3
"""Hold a placed cpr_slice DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
import tomllib

sys.setrecursionlimit(100000)

UTILIZATION = 0.53
START_TOLERANCE = 0.005  # outline rounding to rows and sites
REPAIR_ALLOWANCE = 0.05  # buffers that placement repair adds before the DEF is written
CORE_CHAINS = 8
RING_CHAIN = 8
ASYNCHRONOUS_PORTS = {"rst_n", "ring_rst_n"}
SOUTH_PORTS = re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$")
PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
NON_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
SPARE_PITCH = 15.12
SPARE_SLACK = 1.0  # how far a cluster may slide along its row off a tap
SPARE_TAG = re.compile(r"^spare_c(\d+)_r(\d+)_(\w+)$")
OUTLINES = ("L", "rect")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_TRACK = 0.048  # M4 and M5 pitch, how far a pin may snap off its even-pitch place
PIN_CORNER = 2.0  # from the core margin to the end of each pin span
MIDDLE_SPAN = 2.0  # clk and rst_n either side of W/2


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


# LEF
def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                xs = [float(x) for x in re.findall(r"RECT\s+([\d.-]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "x": sum(xs) / len(xs) if xs else 0.0,
                }
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            macros.setdefault(match.group(1), {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            })
    return macros, layers


# DEF
def section(text, name):
    match = re.search(r"^" + name + r"\b.*?;(.*?)^END\s+" + name, text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [(int(x), int(y), int(n), int(step))
                      for x, y, n, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                                      text, re.M)]
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "status": place.group(1) if place else None,
        }
    design["components"] = components
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        entry = pins.setdefault(name, {"layers": set(), "places": [], "use": "SIGNAL", "net": None, "direction": "INPUT"})
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        if direction:
            entry["direction"] = direction.group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        if use:
            entry["use"] = use.group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        if net:
            entry["net"] = net.group(1)
        entry["layers"].update(re.findall(r"\+\s+LAYER\s+(\S+)", body))
        entry["places"] += [(int(x), int(y)) for _, x, y in
                            re.findall(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
    design["pins"] = pins
    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        match = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if match:
            kind = match.group(2) if match.group(2) else "PLACEMENT"
            blockages.append((kind, [int(v) for v in match.group(4, 5, 6, 7)]))
    design["blockages"] = blockages
    nets = {}
    signal_layers = set()
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        head, _, wiring = body.partition("+")
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", wiring))
    design["nets"] = nets
    design["signal_wire_layers"] = signal_layers
    special = []
    for statement in section(text, "SPECIALNETS").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+?)[\s)]",
                                 statement):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width // 2
            special.append((layer, [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]))
    design["special_wires"] = special
    return design


def read_vars(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.*\S)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# The ports of each interface in their order along the edge, from south to north or west to east.
def interface_order():
    symbols_in = ["sym_in_valid", "sym_in_start"] + [f"sym_in_data[{bit}]" for bit in range(64)]
    symbols_out = ["sym_out_valid", "sym_out_start"]
    for lane in range(4):
        symbols_out += [f"sym_out_data[{bit}]" for bit in range(16 * lane, 16 * lane + 16)]
        symbols_out += [f"sym_out_phase[{bit}]" for bit in range(10 * lane, 10 * lane + 10)]
    ring_and_scan = ["ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_capture", "ring_out", "scan_en"]
    for chain in range(RING_CHAIN + 1):
        ring_and_scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return {"west": symbols_in, "east": symbols_out, "south, west quarter": ring_and_scan, "south, middle": ["clk", "rst_n"]}


# HAND-OFF ABSTRACT
# Every shape of one macro, as (owner, use, layer, points) with points in the DEF's units. A shape
# that is neither a RECT nor a POLYGON cannot be held to the outline, and stops the check.
def read_abstract(path, name, dbu):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    abstract = {"size": None, "shapes": [], "found": False}
    inside = False
    owner = None
    use = {}
    layer = None
    index = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            inside = tokens[index + 1] == name
            abstract["found"] |= inside
            index += 2
        elif not inside:
            index += 1
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] in (name, owner):
            if tokens[index + 1] == name:
                inside = False
            owner = None
            index += 2
        elif word == "END":
            index += 1
        elif word == "PIN":
            owner = tokens[index + 1]
            use.setdefault(owner, "SIGNAL")
            index += 2
        elif word == "OBS":
            owner = "OBS"
            index += 1
        elif word == "PORT":
            index += 1
        elif word in ("SIZE", "USE", "LAYER", "RECT", "POLYGON"):
            fields, index = statement(index + 1)
            if fields and fields[0] == "MASK":
                fields = fields[2:]
            if word == "SIZE":
                abstract["size"] = (round(float(fields[0]) * dbu), round(float(fields[2]) * dbu))
            elif word == "USE" and owner not in (None, "OBS"):
                use[owner] = fields[0]
            elif word == "LAYER":
                layer = fields[0]
            elif word in ("RECT", "POLYGON"):
                values = [round(float(value) * dbu) for value in fields]
                points = list(zip(values[0::2], values[1::2]))
                if word == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                abstract["shapes"].append((owner, layer, points))
        elif word in ("PATH", "VIA", "ITERATE"):
            raise ValueError(f"{path}: no rule for {word} geometry in {owner}")
        else:
            _, index = statement(index)
    abstract["shapes"] = [(owner, "OBS" if owner == "OBS" else use[owner], layer, points)
                          for owner, layer, points in abstract["shapes"]]
    return abstract


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


# The part of a polygon inside a box, by clipping at each of the box's four edges.
def clipped_area(points, box):
    edges = [(0, box[0], 1), (1, box[1], 1), (0, box[2], -1), (1, box[3], -1)]
    for axis, limit, side in edges:
        kept = []
        for current, following in zip(points, points[1:] + points[:1]):
            inside_current = side * (current[axis] - limit) >= 0
            inside_following = side * (following[axis] - limit) >= 0
            if inside_current:
                kept.append(current)
            if inside_current != inside_following:
                share = (limit - current[axis]) / (following[axis] - current[axis])
                crossing = [current[0] + share * (following[0] - current[0]), current[1] + share * (following[1] - current[1])]
                crossing[axis] = limit
                kept.append(tuple(crossing))
        points = kept
        if not points:
            return 0.0
    return polygon_area(points)


def bounds(points):
    return [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    ys = sorted({v for b in boxes for v in (b[1], b[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def component_box(component, macro, dbu):
    width = round(macro["width"] * dbu)
    height = round(macro["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vars", required=True, help="numbers written by flow/floorplan.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--scripts", nargs="*", default=[], help="flow scripts whose routing layers are held")
    parser.add_argument("--handoff-lef", help="abstract of the block for the top, held to the outline")
    parser.add_argument("--macro", default="fakeram_256x64", help="the SRAM's master")
    parser.add_argument("--macros", type=int, default=4, help="SRAM count, in two columns")
    args = parser.parse_args()
    sram = args.macro

    macros, layer_order = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_vars(args.vars)
    limits = tomllib.load(open(args.limits, "rb"))
    report = Report()
    dbu = design["dbu"]
    um = lambda value: round(float(value) * dbu)

    # OUTLINE AND NOTCH
    outline = settings.get("outline", "L")
    if outline not in OUTLINES:
        report.check(False, f"outline '{outline}' of the settings is one of {' '.join(OUTLINES)}")
        print(f"{report.failures} failed")
        return 1
    width, height = um(settings["die_width"]), um(settings["die_height"])
    margin = um(settings["core_margin"])
    core_box = [margin, margin, width - margin, height - margin]
    notch = keepout = None
    inside = [c for c in design["components"].items() if c[1]["placed"]]
    unknown = sorted({c["master"] for _, c in inside if c["master"] not in macros})
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    routing = [layer for layer in layer_order if re.match(r"^M[1-9]$", layer)]
    if outline == "L":
        notch = [um(settings["notch_x"]), um(settings["notch_y"]), width, height]
        keepout = [notch[0] - margin, notch[1] - margin, width, height]
        report.check(design["die"] == [0, 0, width, height],
                     f"die {design['die']} is the bounding box {width} x {height} of the settings")
        report.check(abs(2 * notch[0] - width) <= 1 and abs(2 * notch[1] - height) <= 1,
                     "notch is the top-right quarter of the bounding box")

        report.check(not unknown, "every master has a LEF" + (": missing " + " ".join(unknown[:5]) if unknown else ""))
        in_notch = [name for name, c in inside if c["master"] in macros
                    and overlaps(component_box(c, macros[c["master"]], dbu), keepout)]
        report.check(not in_notch, f"no instance in the notch keep-out ({len(in_notch)} found{': ' + in_notch[0] if in_notch else ''})")
        report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
        rows_in_notch = [r for r in design["rows"]
                         if overlaps([r[0], r[1], r[0] + r[2] * r[3], r[1] + 1], keepout)]
        report.check(not rows_in_notch, f"no row reaches into the notch keep-out ({len(rows_in_notch)} do)")
        report.check(any(kind == "PLACEMENT" and covers(box, keepout) for kind, box in design["blockages"]),
                     "a placement blockage covers the notch keep-out")
        open_layers = [layer for layer in routing
                       if not any(kind == layer and covers(box, notch) for kind, box in design["blockages"])]
        report.check(len(routing) == 9 and not open_layers,
                     "routing obstructions cover the notch on M1 to M9" + (": open on " + " ".join(open_layers) if open_layers else ""))
        supply_in_notch = [layer for layer, box in design["special_wires"] if overlaps(box, notch)]
        report.check(not supply_in_notch, f"no supply wire in the notch ({len(supply_in_notch)} found)")
    else:
        die = design["die"]
        report.check(die == [0, 0, width, height], f"die {die} is the rectangle {width} x {height} of the settings")
        notch_settings = sorted(key for key in settings if key.startswith("notch_"))
        report.check(not notch_settings, "the settings give no notch" + (": " + " ".join(notch_settings) if notch_settings else ""))
        goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
        die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
        if len(goals) == 1 and "max" in goals[0]:
            report.check(die_area <= goals[0]["max"],
                         f"die area {die_area:.1f} um2 within the specification's goal of at most {goals[0]['max']} um2")
        else:
            report.check(False, f"die area {die_area:.1f} um2 against the specification's goal, "
                                f"but {args.limits} gives {len(goals)} die_area_um2 goals with a max")

        report.check(not unknown, "every master has a LEF" + (": missing " + " ".join(unknown[:5]) if unknown else ""))
        outside = [name for name, c in inside if c["master"] in macros
                   and not covers(core_box, component_box(c, macros[c["master"]], dbu))]
        report.check(not outside, f"every instance inside the core ({len(outside)} outside{': ' + outside[0] if outside else ''})")
        report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

        # Rows run from margin to margin, cut only at the SRAMs' halos and short of them by less than a site.
        site = um(SITE_WIDTH)
        row_height = um(ROW_HEIGHT)
        halo = um(settings["macro_halo"])
        halo_boxes = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
                      for box in (component_box(c, macros[args.macro], dbu) for c in design["components"].values()
                                  if c["master"] == args.macro and c["placed"] and args.macro in macros)]
        row_count = (core_box[3] - core_box[1]) // row_height
        segments = {}
        for x, y, count, step in design["rows"]:
            segments.setdefault(y, []).append((x, x + count * step))
        bad_rows = sorted(set(segments) - {core_box[1] + index * row_height for index in range(row_count)})
        for index in range(row_count):
            y = core_box[1] + index * row_height
            wanted = []
            start = core_box[0]
            for box in sorted(box for box in halo_boxes if box[1] < y + row_height and y < box[3]):
                if box[0] > start:
                    wanted.append((start, box[0]))
                start = max(start, box[2])
            wanted.append((start, core_box[2]))
            wanted = [span for span in wanted if span[1] - span[0] >= site]
            found = sorted(segments.get(y, []))
            if len(found) != len(wanted) or any(not (w0 <= f0 < w0 + site and w1 - site < f1 <= w1)
                                                for (f0, f1), (w0, w1) in zip(found, wanted)):
                bad_rows.append(y)
        report.check(not bad_rows and len(segments) == row_count,
                     f"{len(segments)} rows of {row_count} across the core width, cut only at the SRAM halos "
                     f"({len(bad_rows)} off{f', first at y {bad_rows[0] / dbu:.3f}' if bad_rows else ''})")
        placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
        report.check(not placement, f"no placement blockage ({len(placement)} found)")
        obstructions = sorted({kind for kind, _ in design["blockages"] if kind != "PLACEMENT"})
        report.check(len(routing) == 9 and not obstructions,
                     "no routing obstruction on M1 to M9" + (": found on " + " ".join(obstructions) if obstructions else ""))
        supply_outside = [layer for layer, box in design["special_wires"] if not covers([0, 0, width, height], box)]
        report.check(not supply_outside, f"every supply wire inside the die ({len(supply_outside)} outside)")

    # PINS
    def side(x, y):
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        if notch is None:
            return min(distances, key=distances.get)
        if x > notch[0] and y > notch[1]:
            return "notch"
        if y > notch[1] and abs(x - notch[0]) < distances["east"]:
            distances["notch"] = abs(x - notch[0])
        if x > notch[0] and abs(y - notch[1]) < distances["north"]:
            distances["notch"] = abs(y - notch[1])
        return min(distances, key=distances.get)

    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if outline == "L":
        for name, pin in signal_pins.items():
            if not pin["places"]:
                misplaced.append(f"{name} not placed")
                continue
            x, y = pin["places"][0]
            where = side(x, y)
            if name.startswith("sym_in_"):
                wanted = where == "west" and y < notch[1] - margin
                rule = "west edge of the lower arm"
            elif name.startswith("sym_out_"):
                wanted = where == "east" and y < notch[1] - margin
                rule = "east edge of the lower arm"
            elif name in ("clk", "rst_n"):
                wanted = where == "south" and abs(x - width / 2) <= width / 8
                rule = "south edge, middle"
            elif SOUTH_PORTS.match(name):
                wanted = where == "south" and x <= width / 3
                rule = "south edge, west end"
            else:
                wanted = False
                rule = "a port of no known interface"
            if not wanted:
                misplaced.append(f"{name} at ({x / dbu:.2f}, {y / dbu:.2f}) on the {where} side, not the {rule}")
            if not pin["layers"] <= PIN_LAYERS:
                misplaced.append(f"{name} on {' '.join(sorted(pin['layers']))}")
        report.check(len(signal_pins) > 0 and not misplaced,
                     f"{len(signal_pins)} signal pins on their sides on M4 or M5" + "".join("\n        " + m for m in misplaced[:20]))
    else:
        # The symbol pins keep the released heights, which span the L's lower arm from 2 um above the
        # core margin to 2 um below the notch's keep-out at half height.
        corner = um(PIN_CORNER)
        released = [margin + corner, height // 2 - margin - corner]
        symbol_span = [um(value) for value in settings.get("symbol_pins", "").strip("{}").split()]
        given = " to ".join(f"{value / dbu:.3f}" for value in symbol_span) or "missing"
        report.check(symbol_span == released, f"symbol pin span {given} um of the settings is the released "
                                              f"{released[0] / dbu:.3f} to {released[1] / dbu:.3f} um")
        edges = {"west": ("west", "M4", 1, released), "east": ("east", "M4", 1, released),
                 "south, west quarter": ("south", "M5", 0, [margin + corner, width // 4]),
                 "south, middle": ("south", "M5", 0, [width // 2 - um(MIDDLE_SPAN), width // 2 + um(MIDDLE_SPAN)])}
        unordered = []
        order = interface_order()
        known = {name for names in order.values() for name in names}
        misplaced += [f"{name}, a port of no known interface" for name in sorted(set(signal_pins) - known)]
        misplaced += [f"{name} missing" for name in sorted(known - set(signal_pins))]
        for group, names in order.items():
            edge, layer, axis, (low, high) = edges[group]
            present = [name for name in names if name in signal_pins and signal_pins[name]["places"]]
            misplaced += [f"{name} not placed" for name in names if name in signal_pins and name not in present]
            for name in present:
                x, y = signal_pins[name]["places"][0]
                where = side(x, y)
                if where != edge or not low <= (x, y)[axis] <= high:
                    misplaced.append(f"{name} at ({x / dbu:.2f}, {y / dbu:.2f}) on the {where} side, not the {edge} edge "
                                     f"from {low / dbu:.2f} to {high / dbu:.2f} um")
                if signal_pins[name]["layers"] != {layer}:
                    misplaced.append(f"{name} on {' '.join(sorted(signal_pins[name]['layers']))}, not {layer}")
            along = sorted(present, key=lambda name: signal_pins[name]["places"][0][axis])
            if along != present or len(present) != len(names):
                first = next((index for index, (a, b) in enumerate(zip(along, present)) if a != b), len(present))
                unordered.append(f"{group}: {len(present)} of {len(names)} placed"
                                 + (f", {along[first]} where {present[first]} belongs" if first < len(present) else ""))
                continue
            pitch = (high - low) / len(names)
            offsets = [abs(signal_pins[name]["places"][0][axis] - (low + pitch * (index + 0.5)))
                       for index, name in enumerate(names)]
            worst = max(range(len(names)), key=lambda index: offsets[index])
            if offsets[worst] > um(PIN_TRACK):
                unordered.append(f"{group}: {names[worst]} {offsets[worst] / dbu:.3f} um off its place")
        report.check(len(signal_pins) > 0 and not misplaced,
                     f"{len(signal_pins)} signal pins on their sides, symbols on M4 from y {released[0] / dbu:.2f} "
                     f"to {released[1] / dbu:.2f} um, ring and scan on M5 over the south edge's west quarter, "
                     f"clk and rst_n on M5 within {MIDDLE_SPAN:.0f} um of its middle"
                     + "".join("\n        " + m for m in misplaced[:20]))
        report.check(not unordered, f"each interface in bus order along its edge at an even pitch, every pin within "
                                    f"{PIN_TRACK} um of its place" + "".join("\n        " + m for m in unordered))
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(supply_pins and all(pin["layers"] and pin["layers"] <= SUPPLY_LAYERS for pin in supply_pins),
                 "supply pins only on M8 and M9")

    # SRAMS
    srams = {name: c for name, c in design["components"].items() if c["master"] == sram}
    report.check(len(srams) == args.macros, f"{len(srams)} {sram} instances, {args.macros} wanted")
    halo = um(settings["macro_halo"])
    boxes = {name: component_box(c, macros[sram], dbu) for name, c in srams.items()} if sram in macros else {}
    if boxes:
        channel = sum((box[0] + box[2]) / 2 for box in boxes.values()) / len(boxes)
        pin_x = [p["x"] for p in macros[sram]["pins"].values() if p["use"] == "SIGNAL"]
        pins_west = sum(pin_x) / len(pin_x) < macros[sram]["width"] / 2
        for name, c in sorted(srams.items()):
            box = boxes[name]
            mirrored = c["orient"] in ("FN", "S")
            faces = "west" if pins_west != mirrored else "east"
            toward = "east" if (box[0] + box[2]) / 2 < channel else "west"
            halo_box = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            if outline == "L":
                upper_arm = [0, notch[1], notch[0], height]
                report.check(c["orient"] in ("N", "FN", "S", "FS") and faces == toward,
                             f"{name} {c['orient']} has its pins on the {faces} edge, facing the channel to its {toward}")
                report.check(covers(upper_arm, [box[0], box[1] - halo, box[2], box[3]]) and not overlaps(halo_box, keepout),
                             f"{name} and its halo lie in the upper-left arm")
            else:
                # The cluster moves as one piece, so each column keeps the released orientation (MY west, R0 east).
                column = "west" if toward == "east" else "east"
                wanted = "FN" if column == "west" else "N"
                report.check(c["orient"] == wanted and faces == toward,
                             f"{name} {c['orient']} in the {column} column, {wanted} wanted, "
                             f"has its pins on the {faces} edge, facing the channel to its {toward}")
                report.check(covers(core_box, halo_box), f"{name} and its halo lie in the core")
        west = [box for box in boxes.values() if (box[0] + box[2]) / 2 < channel]
        east = [box for box in boxes.values() if (box[0] + box[2]) / 2 >= channel]
        if west and east:
            gap = min(box[0] for box in east) - max(box[2] for box in west)
            if outline == "L":
                report.check(gap >= 2 * halo and len(west) == len(east) == args.macros // 2,
                             f"two columns with a channel of {gap / dbu:.2f} um between their pin edges")
                mouth = [max(box[2] for box in west), notch[1], min(box[0] for box in east), min(box[1] for box in boxes.values())]
                blocked = [name for name, box in boxes.items() if overlaps(box, mouth)]
                report.check(not blocked, "the channel opens down into the lower arm")
            else:
                wanted_gap = um(settings["channel_width"])
                report.check(wanted_gap <= gap < wanted_gap + um(SITE_WIDTH) and len(west) == len(east) == args.macros // 2,
                             f"two columns with a channel of {gap / dbu:.3f} um between their pin edges, "
                             f"{wanted_gap / dbu:.3f} um wanted to within a site")
                cluster = [min(box[0] for box in boxes.values()) - halo, min(box[1] for box in boxes.values()) - halo,
                           max(box[2] for box in boxes.values()) + halo, max(box[3] for box in boxes.values()) + halo]
                below_top = core_box[3] - cluster[3]
                report.check(covers(core_box, cluster) and below_top < um(ROW_HEIGHT),
                             f"the SRAM cluster with its halo lies in the core, flush with its top "
                             f"({below_top / dbu:.3f} um below it)")
                mouth = [max(box[2] for box in west), core_box[1], min(box[0] for box in east), min(box[1] for box in boxes.values())]
                blocked = [name for name, box in boxes.items() if overlaps(box, mouth)]
                report.check(not blocked, "the channel opens down into the core below the cluster")
        crowded = [name for name, c in design["components"].items()
                   if c["master"] in macros and c["master"] != sram and c["placed"]
                   and not NON_LOGIC.match(c["master"])
                   and any(overlaps(component_box(c, macros[c["master"]], dbu),
                                    [b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo]) for b in boxes.values())]
        report.check(not crowded, f"no cell inside an SRAM halo ({len(crowded)} found)")

    # UTILIZATION
    # Free area is the core, less the notch's keep-out in the L, less the SRAMs and their halos. Counted
    # area is every logic cell with the flops as scan flops, as placement starts. Buffers that repair
    # adds later are not counted.
    def free_core(die_width):
        core = (die_width - 2 * margin) * (height - 2 * margin)
        if outline == "L":
            core -= (die_width - keepout[0] - margin) * (height - keepout[1] - margin)
        blocked = union_area([[max(b[0] - halo, margin), max(b[1] - halo, margin),
                               min(b[2] + halo, die_width - margin), min(b[3] + halo, height - margin)] for b in boxes.values()])
        return (core - blocked) / dbu ** 2

    free_area = free_core(width)
    cell_area = 0.0
    flops = 0
    plain_flops = []
    spare_area = 0.0
    for name, c in design["components"].items():
        macro = macros.get(c["master"])
        if not macro or macro["class"].startswith("BLOCK") or NON_LOGIC.match(c["master"]):
            continue
        if name.startswith(SPARE_PREFIX):
            spare_area += macro["width"] * macro["height"]
            if c["master"].startswith("SDFH"):
                flops += 1
            continue
        cell_area += macro["width"] * macro["height"]
        if c["master"].startswith("SDFH"):
            flops += 1
        elif re.match(r"^(DFF|ASYNC_DFF|DHL|DLL|SDFL)", c["master"]):
            plain_flops.append(name)
    counted_area = float(settings["counted_area"])
    start = counted_area / free_area
    placed = cell_area / free_area
    report.check(abs(float(settings["utilization_target"]) - UTILIZATION) < 1e-9
                 and abs(start - UTILIZATION) <= START_TOLERANCE,
                 f"starting utilization {start:.1%} ({counted_area:.0f} um2 counted from the netlist "
                 f"in {free_area:.0f} um2 free), within {START_TOLERANCE:.1%} of {UTILIZATION:.0%}")
    if outline == "rect":
        # The rectangle's width is the smallest on the two-site grid at which the counted area fills no
        # more than the target.
        step = 2 * um(SITE_WIDTH)
        narrower = counted_area / free_core(width - step)
        report.check(width % step == 0 and start <= UTILIZATION < narrower,
                     f"width {width / dbu:.3f} um is the smallest on the {step / dbu:.3f} um grid at which the counted "
                     f"area fills no more than {UTILIZATION:.0%} ({start:.2%}, {narrower:.2%} at {(width - step) / dbu:.3f} um)")
    report.check(UTILIZATION - START_TOLERANCE <= placed <= UTILIZATION + REPAIR_ALLOWANCE,
                 f"placed utilization {placed:.1%} ({cell_area:.0f} um2 of function cells, spares apart), "
                 f"from {UTILIZATION - START_TOLERANCE:.1%} to {UTILIZATION + REPAIR_ALLOWANCE:.0%}")

    # SCAN
    report.check(not plain_flops, f"every register is a scan flop ({len(plain_flops)} are not"
                 + (f", such as {plain_flops[0]})" if plain_flops else ")"))
    pin_net = {}
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                direction = "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
            else:
                master = macros.get(design["components"].get(owner, {}).get("master"), {"pins": {}})
                direction = master["pins"].get(pin, {}).get("direction", "INOUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((owner, pin))

    def single_input(owner):
        master = macros.get(design["components"][owner]["master"])
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def source(net):
        for _ in range(64):
            found = drivers.get(net, [])
            if len(found) != 1:
                return None
            owner, pin = found[0]
            if owner == "PIN":
                return ("PIN", pin)
            master = design["components"][owner]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((owner, "CLK"))
                continue
            follow = single_input(owner)
            if follow is None:
                return (owner, pin)
            net = pin_net.get((owner, follow))
        return None

    # A shift path may pass buffers and inverters, as after hold repair.
    def next_hops(net, port):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for owner, pin in loads.get(current, []):
                    if pin == "SI" or (owner == "PIN" and pin == port):
                        found.append((owner, pin))
                    elif owner != "PIN" and single_input(owner) == pin and \
                            not design["components"][owner]["master"].startswith(("SDFH", "ICG")):
                        following += [pin_net.get((owner, p)) for p, d in
                                      macros[design["components"][owner]["master"]]["pins"].items()
                                      if d["direction"] == "OUTPUT"]
            frontier = [f for f in following if f]
            if not frontier:
                break
        return found

    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDFH")]
    domain = {}
    for name in scan_flops:
        root = source(pin_net.get((name, "CLK")))
        domain[name] = root[1] if root and root[0] == "PIN" else None
    stray = [name for name, d in domain.items() if d not in ("clk", "ring_clk")]
    report.check(not stray, f"{len(scan_flops)} scan flops, each clocked from clk or ring_clk ({len(stray)} not)")
    enables = [name for name in scan_flops if source(pin_net.get((name, "SE"))) != ("PIN", "scan_en")]
    report.check(not enables, f"every scan enable reaches scan_en ({len(enables)} do not)")

    # A register whose data cone holds a reset port or the other domain must not end a chain.
    cone_memo = {}

    def cone_tags(net):
        if net is None:
            return set()
        if net in cone_memo:
            return cone_memo[net]
        cone_memo[net] = set()
        tags = set()
        for owner, pin in drivers.get(net, []):
            if owner == "PIN":
                if pin in ASYNCHRONOUS_PORTS:
                    tags.add("asynchronous")
            elif owner in domain:
                tags.add(domain[owner])
            elif macros[design["components"][owner]["master"]]["class"].startswith("BLOCK"):
                root = source(pin_net.get((owner, "clk")))
                tags.add(root[1] if root else None)
            else:
                master = macros[design["components"][owner]["master"]]
                for input_pin, data in master["pins"].items():
                    if data["direction"] == "INPUT" and data["use"] == "SIGNAL":
                        tags |= cone_tags(pin_net.get((owner, input_pin)))
        cone_memo[net] = tags
        return tags

    first_stages = {name for name in scan_flops
                    if cone_tags(pin_net.get((name, "D"))) - {domain[name]}}
    seen = {}
    lengths = []
    for n in range(RING_CHAIN + 1):
        wanted = "ring_clk" if n == RING_CHAIN else "clk"
        net = pin_net.get(("PIN", f"scan_in[{n}]"))
        chain = []
        problem = None
        for _ in range(len(scan_flops) + 1):
            hops = next_hops(net, f"scan_out[{n}]")
            if len(hops) != 1:
                problem = "branches" if hops else "stops"
                break
            owner, _ = hops[0]
            if owner == "PIN":
                break
            chain.append(owner)
            seen.setdefault(owner, []).append(n)
            net = pin_net.get((owner, "QN"))
        else:
            problem = "loops"
        domains = {domain.get(name) for name in chain}
        text = f"chain {n}: {len(chain)} flops on {wanted}"
        ok = problem is None and bool(chain) and domains == {wanted}
        if problem:
            text += f", {problem} after {len(chain)} flops"
        elif domains != {wanted}:
            text += ", mixes " + " ".join(sorted(str(d) for d in domains))
        if chain and chain[-1] in first_stages:
            ok = False
            text += f", ends on the synchronizer first stage {chain[-1]}"
        report.check(ok, text)
        if n < CORE_CHAINS:
            lengths.append(len(chain))
    report.check(lengths and max(lengths) - min(lengths) <= 1, f"clk chains balanced to one flop ({min(lengths)} to {max(lengths)})")
    missing = [name for name in scan_flops if name not in seen]
    doubled = [name for name, chains in seen.items() if len(chains) > 1]
    report.check(not missing and not doubled,
                 f"every scan flop in exactly one chain ({len(missing)} in none, {len(doubled)} in several)")

    # SPARE CELLS
    # Clusters at the points of a square grid in the standard-cell area, fixed, every gate input and the
    # flop's data input on the cluster's tie cell, gate outputs free, the flop in a chain like any other.
    pitch = um(SPARE_PITCH)
    row_height = um(ROW_HEIGHT)
    clusters = {}
    untagged = []
    for name, c in design["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        tag = SPARE_TAG.match(name)
        if not tag:
            untagged.append(name)
            continue
        clusters.setdefault((int(tag.group(1)), int(tag.group(2))), {})[tag.group(3)] = name
    spare_names = [name for cluster in clusters.values() for name in cluster.values()]
    report.check(bool(clusters) and not untagged,
                 f"{len(clusters)} spare clusters, {len(spare_names)} cells, {spare_area:.1f} um2 "
                 f"({100 * spare_area / cell_area:.2f}% of the function's {cell_area:.0f} um2)"
                 + (f", {len(untagged)} names off the pattern such as {untagged[0]}" if untagged else ""))
    mixes = {}
    for key, cluster in clusters.items():
        mix = tuple(sorted((kind, design["components"][name]["master"]) for kind, name in cluster.items()))
        mixes.setdefault(mix, []).append(key)
    common = max(mixes, key=lambda mix: len(mixes[mix])) if mixes else ()
    flops_in_mix = [kind for kind, master in common if master.startswith("SDFH")]
    ties_in_mix = [kind for kind, master in common if master.startswith("TIE")]
    report.check(len(mixes) == 1 and len(flops_in_mix) == 1 and len(ties_in_mix) == 1,
                 f"every cluster holds the same mix with one scan flop and one tie cell "
                 f"({len(mixes)} mixes: {' '.join(kind + '=' + master.split('_')[0] for kind, master in common)})")
    loose = [name for name in spare_names if design["components"][name]["status"] != "FIXED"]
    report.check(not loose, f"every spare cell fixed ({len(loose)} not{', such as ' + loose[0] if loose else ''})")

    # The SRAM cluster with its halo holds each SRAM's halo and the channel between the columns.
    spare_keepouts = [keepout] if keepout else []
    if boxes:
        spare_keepouts.append([min(b[0] for b in boxes.values()) - halo, min(b[1] for b in boxes.values()) - halo,
                               max(b[2] for b in boxes.values()) + halo, max(b[3] for b in boxes.values()) + halo])

    # A row beside the SRAMs is cut into segments, so the one under the point is taken where there is one.
    def row_at(x, y):
        found = None
        for x0, y0, count, step in design["rows"]:
            if y0 <= y < y0 + row_height:
                if x0 <= x < x0 + count * step:
                    return x0, y0, x0 + count * step
                found = found or (x0, y0, x0 + count * step)
        return found

    def clear(span):
        row = row_at((span[0] + span[2]) // 2, (span[1] + span[3]) // 2)
        return row is not None and row[0] <= span[0] and span[2] <= row[2] and \
            not any(overlaps(span, box) for box in spare_keepouts)

    off_grid = []
    spans = {}
    for (column, row_index), cluster in sorted(clusters.items()):
        x = margin + pitch // 2 + column * pitch
        y = margin + pitch // 2 + row_index * pitch
        cells = [(name, component_box(design["components"][name], macros[design["components"][name]["master"]], dbu))
                 for name in cluster.values() if design["components"][name]["master"] in macros]
        span = [min(b[0] for _, b in cells), min(b[1] for _, b in cells),
                max(b[2] for _, b in cells), max(b[3] for _, b in cells)]
        spans[(column, row_index)] = span
        row = row_at(x, y)
        problems = []
        if row is None or span[1] != row[1] or span[3] != row[1] + row_height:
            problems.append("not in the row of its grid point")
        if abs((span[0] + span[2]) / 2 - x) > um(SPARE_SLACK):
            problems.append(f"{abs((span[0] + span[2]) / 2 - x) / dbu:.2f} um off its grid point")
        if span[2] - span[0] != sum(b[2] - b[0] for _, b in cells):
            problems.append("not one unbroken row segment")
        if not clear(span):
            problems.append("in a keep-out or off the rows")
        if problems:
            off_grid.append(f"c{column:02d}_r{row_index:02d} " + ", ".join(problems))
    report.check(not off_grid, f"every cluster on the {SPARE_PITCH} um grid, in one row segment, clear of the SRAMs"
                 + (", their channel and the notch" if outline == "L" else " and their channel")
                 + "".join("\n        " + m for m in off_grid[:10]))
    width_of_cluster = max((span[2] - span[0] for span in spans.values()), default=0)
    empty = []
    for column in range((width - 2 * margin) // pitch):
        for row_index in range((height - 2 * margin) // pitch):
            if (column, row_index) in clusters:
                continue
            x = margin + pitch // 2 + column * pitch
            row = row_at(x, margin + pitch // 2 + row_index * pitch)
            if row is None:
                continue
            half = width_of_cluster // 2 + um(SPARE_SLACK)
            if clear([x - half, row[1], x + half, row[1] + row_height]):
                empty.append(f"c{column:02d}_r{row_index:02d}")
    report.check(not empty, f"every grid point with room holds a cluster ({len(empty)} do not"
                 + (f", such as {empty[0]})" if empty else ")"))
    if outline == "rect":
        # A grid point has room where the cluster, slid along the row by at most the slack, lies in the
        # row segment under the point and clear of the keep-outs. The count follows from the rule.
        columns, rows = (width - 2 * margin) // pitch, (height - 2 * margin) // pitch
        shifts = [sign * step for step in range(0, um(SPARE_SLACK) + 1, um(SITE_WIDTH)) for sign in (1, -1)]
        with_room = set()
        for column in range(columns):
            for row_index in range(rows):
                x = margin + pitch // 2 + column * pitch
                row = row_at(x, margin + pitch // 2 + row_index * pitch)
                start = x - width_of_cluster // 2
                if row and width_of_cluster and any(
                        clear([start + shift, row[1], start + shift + width_of_cluster, row[1] + row_height]) for shift in shifts):
                    with_room.add((column, row_index))
        differ = [f"c{column:02d}_r{row_index:02d} " + ("holds none" if (column, row_index) in with_room else "has no room")
                  for column, row_index in sorted(set(clusters) ^ with_room)]
        report.check(not differ, f"{len(clusters)} spare clusters for the {len(with_room)} grid points with room, of "
                                 f"{columns} x {rows} with {columns * rows - len(with_room)} in a keep-out"
                                 + (f" ({', '.join(differ[:5])})" if differ else ""))

    untied = []
    driving = []
    for (column, row_index), cluster in clusters.items():
        tie = cluster.get(ties_in_mix[0]) if ties_in_mix else None
        tie_pins = [p for p, d in macros.get(design["components"][tie]["master"], {"pins": {}})["pins"].items()
                    if d["direction"] == "OUTPUT"] if tie else []
        tie_net = pin_net.get((tie, tie_pins[0])) if tie_pins else None
        if tie_net is None:
            untied.append(f"c{column:02d}_r{row_index:02d} has no tie net")
            continue
        strangers = [owner for owner, _ in loads.get(tie_net, []) if owner not in cluster.values()]
        if strangers:
            untied.append(f"the tie net of c{column:02d}_r{row_index:02d} reaches {strangers[0]}")
        for kind, name in cluster.items():
            if kind in ties_in_mix:
                continue
            master = macros[design["components"][name]["master"]]
            for pin, data in master["pins"].items():
                if data["use"] != "SIGNAL":
                    continue
                net = pin_net.get((name, pin))
                if data["direction"] == "INPUT":
                    if kind in flops_in_mix and pin in ("CLK", "SE", "SI"):
                        continue
                    if net != tie_net:
                        untied.append(f"{name}/{pin} on {net}")
                elif kind not in flops_in_mix and net is not None and loads.get(net):
                    driving.append(f"{name}/{pin}")
    report.check(not untied, f"every spare gate input and spare flop data input on its cluster's tie cell "
                 f"({len(untied)} not" + (f", such as {untied[0]})" if untied else ")"))
    report.check(not driving, f"no spare gate drives a load ({len(driving)} do"
                 + (f", such as {driving[0]})" if driving else ")"))
    spare_flops = [cluster[flops_in_mix[0]] for cluster in clusters.values() if flops_in_mix and flops_in_mix[0] in cluster]
    unchained = [name for name in spare_flops if len(seen.get(name, [])) != 1]
    report.check(spare_flops and not unchained,
                 f"{len(spare_flops)} spare flops, each stitched into one chain on clk ({len(unchained)} not)")

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    rank = {layer: index for index, layer in enumerate(layer_order)}
    high_wires = sorted(layer for layer in design["signal_wire_layers"] if rank.get(layer, 99) > rank[top])
    report.check(not high_wires, f"no signal wire above {top}" + (": " + " ".join(high_wires) if high_wires else ""))
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    for script in args.scripts:
        for match in re.finditer(r"set_routing_layers\s+(.*)", open(script).read()):
            ranges += [r for r in re.findall(r"-(?:signal|clock)\s+(\S+)", match.group(1)) if not r.startswith("$")]
    bad = [r for r in ranges if "-" not in r or rank.get(r.split("-")[1], 99) > rank[top]]
    report.check(len(ranges) >= 2 and not bad, f"routing layer settings end at {top} or below: {' '.join(sorted(set(ranges)))}")
    supply_layers = {layer for layer, _ in design["special_wires"]}
    report.check(top_supply in supply_layers and all(rank.get(l, 99) <= rank[top_supply] for l in supply_layers),
                 f"the grid reaches {top_supply} and goes no higher")

    # HAND-OFF ABSTRACT
    if args.handoff_lef:
        name = re.search(r"^DESIGN\s+(\S+)", open(args.def_file).read(4096), re.M)
        try:
            abstract = read_abstract(args.handoff_lef, name.group(1) if name else "", dbu)
        except (OSError, ValueError, IndexError) as error:
            abstract = None
            report.check(False, f"hand-off abstract read: {error}")
        if abstract is not None and not abstract["found"]:
            report.check(False, f"hand-off abstract has no macro {name.group(1) if name else '(no DESIGN in the DEF)'}")
        elif abstract is not None:
            die = design["die"]
            report.check(abstract["size"] == (die[2] - die[0], die[3] - die[1]),
                         f"hand-off abstract SIZE {abstract['size']} is the die's bounding box "
                         f"{die[2] - die[0]} x {die[3] - die[1]}")
            groups = {"obstruction": [], "signal pin": [], "supply pin": []}
            for owner, use, layer, points in abstract["shapes"]:
                if layer != "OVERLAP":
                    group = "obstruction" if use == "OBS" else "supply pin" if use in ("POWER", "GROUND") else "signal pin"
                    groups[group].append((owner, layer, points))
            drawn_outline = [s[3] for s in abstract["shapes"] if s[2] == "OVERLAP"]
            drawn = sum(polygon_area(points) for points in drawn_outline)
            if outline == "L":
                for group, shapes in groups.items():
                    inside = [s for s in shapes if clipped_area(s[2], notch) > 0]
                    report.check(bool(shapes) and not inside,
                                 f"no {group} shape of the hand-off abstract in the notch ({len(inside)} of {len(shapes)} found"
                                 + (f", first {inside[0][0]} on {inside[0][1]}" if inside else "") + ")")
                l_area = width * height - (width - notch[0]) * (height - notch[1])
                report.check(bool(drawn_outline) and drawn == l_area
                             and sum(clipped_area(p, notch) for p in drawn_outline) == 0
                             and sum(clipped_area(p, [0, 0, width, height]) for p in drawn_outline) == drawn,
                             f"hand-off abstract outline on OVERLAP is the L ({len(drawn_outline)} shapes, "
                             f"{drawn / dbu ** 2:.1f} of {l_area / dbu ** 2:.1f} um2)")
            else:
                rectangle = [0, 0, width, height]
                for group, shapes in groups.items():
                    outside = [s for s in shapes if clipped_area(s[2], rectangle) < polygon_area(s[2])]
                    report.check(bool(shapes) and not outside,
                                 f"no {group} shape of the hand-off abstract outside the rectangle ({len(outside)} of "
                                 f"{len(shapes)} found" + (f", first {outside[0][0]} on {outside[0][1]}" if outside else "") + ")")

                # The top routes over the block on no layer, so each metal's obstructions cover the rectangle.
                open_layers = []
                for layer in routing:
                    cover = [bounds(points) for _, shape_layer, points in groups["obstruction"]
                             if shape_layer == layer and polygon_area(points) == box_area(bounds(points))]
                    cover = [[max(b[0], 0), max(b[1], 0), min(b[2], width), min(b[3], height)]
                             for b in cover if overlaps(b, rectangle)]
                    if union_area(cover) != width * height:
                        open_layers.append(layer)
                report.check(len(routing) == 9 and not open_layers,
                             "hand-off abstract obstructions cover the rectangle on M1 to M9"
                             + (": open on " + " ".join(open_layers) if open_layers else ""))
                report.check(drawn == (width * height if drawn_outline else 0)
                             and all(covers(rectangle, bounds(points)) for points in drawn_outline),
                             f"hand-off abstract draws no outline but the rectangle ({len(drawn_outline)} shapes on OVERLAP, "
                             f"{drawn / dbu ** 2:.1f} um2)")

                # Each signal pin of the abstract keeps the edge, span and layer that the DEF's pins are held to.
                strays = []
                pin_shapes = {}
                for owner, layer, points in groups["signal pin"]:
                    pin_shapes.setdefault(owner, []).append((layer, points))
                for group, names in interface_order().items():
                    edge, layer, axis, (low, high) = edges[group]
                    for pin in names:
                        shapes = pin_shapes.pop(pin, [])
                        if not shapes:
                            strays.append(f"{pin} has no shape")
                            continue
                        x0, y0, x1, y1 = bounds([point for _, points in shapes for point in points])
                        touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0}[edge]
                        middle = ((x0 + x1) / 2, (y0 + y1) / 2)[axis]
                        layers = {shape_layer for shape_layer, _ in shapes}
                        if not touches or not low <= middle <= high or layers != {layer}:
                            strays.append(f"{pin} on {' '.join(sorted(layers))} at x {x0 / dbu:.3f} to {x1 / dbu:.3f}, "
                                          f"y {y0 / dbu:.3f} to {y1 / dbu:.3f}, not on {layer} on the {edge} edge "
                                          f"from {low / dbu:.2f} to {high / dbu:.2f} um")
                strays += [f"{pin}, a pin of no known interface" for pin in sorted(pin_shapes)]
                report.check(not strays, f"hand-off abstract signal pins on their edges and spans "
                                         f"({len(strays)} not)" + "".join("\n        " + m for m in strays[:20]))

    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
