#!/usr/bin/env python3
"""Write the outline of cpr_slice and its SRAM slots, and the starting utilization that the
synthesized netlist gives in it."""
import argparse
import gzip
import math
import re
import sys

# PDK GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048

# FLOORPLAN TARGETS
UTILIZATION = 0.53
UTILIZATION_LIMIT = 0.535
CORE_MARGIN = 1.08  # four rows, twenty sites
HALO = 2.0
STACK_GAP = 0.96  # keeps the lower SRAM's top VDD pin clear of the upper one's bottom VSS pin on M4
CHANNEL = 14.0  # between the two columns' pin edges

# OUTLINE AND SRAM SLOTS
# Set at RTL freeze by the rule of outline_for() on the netlist of release 1.0, and kept since, so that
# the top's floorplan, pins and budgets hold. A later netlist only reports the utilization it gives,
# which may fall below the target but not pass the limit.
FIXED_WIDTH = 154.548
FIXED_HEIGHT = 180.360
FIXED_SLOTS = [(26.730, 92.304, "MY"), (57.456, 92.304, "R0"), (26.730, 135.264, "MY"), (57.456, 135.264, "R0")]
# The rectangle of release 1.7 keeps the L's height, and its width came from rect_width_for() on the
# netlist of release 1.3.
RECT_SIZE = (115.452, 180.360)

# ALLOWANCES
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
KIT_AREAS = {"SDFHx1_ASAP7_75t_L": 0.3645, "DFFHQNx1_ASAP7_75t_L": 0.2916}  # without Liberty

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and name:
                    areas.setdefault(name, float(match.group(1)))
                    name = None
    return areas


def read_netlist_masters(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"floorplan: module {top} not found in {path}")
    masters = {}
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                         statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def read_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)END\s+" + re.escape(name) + r"\b", text, re.S)
    if not body:
        sys.exit(f"floorplan: macro {name} not found in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    inputs = 0
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        if re.search(r"DIRECTION\s+INPUT", pin.group(2)) and not re.search(r"USE\s+CLOCK", pin.group(2)) \
                and pin.group(1) != "clk":
            inputs += 1
    return float(size.group(1)), float(size.group(2)), inputs


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def outline_for(free_area_needed, blocked_area, macro_width, macro_height):
    """The rule of release 1.0: the upper arm holds the SRAM cluster and the width follows from the free
    area. The SRAMs' east column abuts the notch keep-out, so that the channel's mouth lies as far east
    as it can."""
    cluster_width = 2 * macro_width + CHANNEL + 2 * HALO
    cluster_height = 2 * macro_height + STACK_GAP + 2 * HALO
    arm_height = snap_up(cluster_height + CORE_MARGIN, ROW_HEIGHT)
    square_height = math.sqrt((free_area_needed + blocked_area) * 4 / 3)
    height = 2 * max(arm_height, snap_up(square_height / 2, ROW_HEIGHT))
    margin = CORE_MARGIN
    width = (free_area_needed + blocked_area + 2 * margin * (height - 2 * margin)) / (0.75 * height - 2 * margin)
    width = max(width, 2 * (cluster_width + 2 * margin))
    width = snap_up(width, 2 * SITE_WIDTH)
    east_x = snap_down(width / 2 - margin - HALO - macro_width, SITE_WIDTH)
    west_x = snap_down(east_x - CHANNEL - macro_width, SITE_WIDTH)
    upper_y = snap_down(height - margin - HALO - macro_height, M4_PITCH)
    lower_y = snap_down(upper_y - STACK_GAP - macro_height, M4_PITCH)
    return width, height, [(west_x, lower_y, "MY"), (east_x, lower_y, "R0"), (west_x, upper_y, "MY"),
                           (east_x, upper_y, "R0")]


def rect_width_for(free_area_needed, blocked_area, height):
    """The rule of release 1.0 for a rectangle of a given height: the smallest width on the two-site
    grid whose core, less the SRAM cluster, holds the free area."""
    margin = CORE_MARGIN
    width = (free_area_needed + blocked_area) / (height - 2 * margin) + 2 * margin
    return snap_up(width, 2 * SITE_WIDTH)


def check_slots(slots, width, height, macro_width, macro_height, outline):
    """The slots keep their halos inside the core, in the L's upper arm, and the channel between the
    columns."""
    margin = CORE_MARGIN
    if outline == "L":
        region, name = (margin, height / 2, width / 2 - margin, height - margin), "the upper arm"
    else:
        region, name = (margin, margin, width - margin, height - margin), "the core"
    for x, y, _ in slots:
        if x - HALO < region[0] - 1e-9 or x + macro_width + HALO > region[2] + 1e-9 \
                or y - HALO < region[1] - 1e-9 or y + macro_height + HALO > region[3] + 1e-9:
            sys.exit(f"floorplan: the SRAM slot at {x:.3f} {y:.3f} does not fit {name}")
    columns = sorted({x for x, _, _ in slots})
    if len(columns) == 2 and columns[1] - columns[0] - macro_width < CHANNEL - 1e-9:
        sys.exit("floorplan: the SRAM columns leave less than the channel between them")


def column_blocked_area(slots, macro_width, macro_height):
    """Each column's SRAMs with their halos, where the halos of stacked SRAMs meet across the gap."""
    area = 0.0
    for column in sorted({x for x, _, _ in slots}):
        rows = sorted(y for x, y, _ in slots if x == column)
        for lower, upper in zip(rows, rows[1:]):
            if upper - lower - macro_height > 2 * HALO + 1e-9:
                sys.exit(f"floorplan: the SRAMs at {column:.3f} leave a gap between their halos")
        area += (macro_width + 2 * HALO) * (rows[-1] + macro_height + HALO - (rows[0] - HALO))
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="cpr_slice")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--cell-area", type=float, help="standard cell area in um2, instead of the netlist")
    parser.add_argument("--flops", type=int, help="flop count, with --cell-area")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--macros", type=int, default=4, help="SRAM count, with --cell-area")
    parser.add_argument("--slots", nargs="+", help="x y orientation of each SRAM in the fixed outline, "
                        "in place of the released layout's four")
    parser.add_argument("--outline", choices=["L", "rect"], default="L")
    parser.add_argument("--symbol-pins", nargs=2, type=float, metavar=("BOTTOM", "TOP"),
                        help="span of the symbol pins on the west and east edges, in place of the L's arm")
    parser.add_argument("--output", required=True)
    parser.add_argument("--derive", action="store_true",
                        help="size the outline by the rule of release 1.0 instead of keeping it")
    args = parser.parse_args()

    macro_width, macro_height, macro_inputs = read_macro(args.macro_lef, args.macro)
    areas = read_liberty_areas(args.liberty)

    # CELL AREA
    if args.cell_area is not None:
        if args.flops is None:
            sys.exit("floorplan: --cell-area needs --flops")
        areas = {**KIT_AREAS, **areas}
        cell_area = args.cell_area
        flops = args.flops
        scan_growth = flops * (areas["SDFHx1_ASAP7_75t_L"] - areas["DFFHQNx1_ASAP7_75t_L"])
        macros = args.macros
    else:
        if not args.netlist or not args.liberty:
            sys.exit("floorplan: give --netlist and --liberty, or --cell-area and --flops")
        masters = read_netlist_masters(args.netlist, args.top)
        macros = masters.pop(args.macro, 0)
        missing = sorted(name for name in masters if name not in areas)
        if missing:
            sys.exit("floorplan: no Liberty area for " + " ".join(missing))
        cell_area = sum(areas[name] * count for name, count in masters.items())
        flops = 0
        scan_growth = 0.0
        for name, count in masters.items():
            plain = PLAIN_FLOP.match(name)
            if plain:
                twin = f"SDFHx{plain.group(1)}_{plain.group(2)}"
                if twin not in areas:
                    sys.exit(f"floorplan: no Liberty area for the scan flop {twin}")
                scan_growth += (areas[twin] - areas[name]) * count
            if plain or SCAN_FLOP.match(name):
                flops += count
    # Starting utilization is the cell area when placement starts: the netlist's cells with every flop
    # already swapped for its scan twin. Buffers that repair adds later are not counted.
    counted_area = cell_area + scan_growth
    free_area_needed = counted_area / UTILIZATION

    # SRAM CLUSTER
    # The rule of release 1.0 stacks the SRAMs in two columns of two.
    column_width = macro_width + 2 * HALO
    cluster_height = 2 * macro_height + STACK_GAP + 2 * HALO
    blocked_area = macros / 2 * column_width * cluster_height if macros else 0.0

    # OUTLINE
    margin = CORE_MARGIN
    if args.outline == "rect":
        width, height = RECT_SIZE
        derived = rect_width_for(free_area_needed, blocked_area, height)
        print(f"floorplan: the rule gives a rectangle of {derived:.3f} x {height:.3f} um for a free area of "
              f"{free_area_needed:.1f} um2 beside a cluster of {blocked_area:.1f} um2; the outline of release "
              f"1.7 is {width:.3f} x {height:.3f} um")
        if args.derive:
            width = derived
        if not args.slots:
            sys.exit("floorplan: the rectangle has no slots of its own, give --slots")
        slots = []
    elif args.derive:
        width, height, slots = outline_for(free_area_needed, blocked_area, macro_width, macro_height)
    else:
        width, height, slots = FIXED_WIDTH, FIXED_HEIGHT, FIXED_SLOTS
        derived = outline_for(free_area_needed, blocked_area, macro_width, macro_height)
        print(f"floorplan: the rule of release 1.0 would give {derived[0]:.3f} x {derived[1]:.3f} um; "
              f"the outline of release 1.1 stays")
    if args.slots and not (args.derive and args.outline == "L"):
        if len(args.slots) % 3:
            sys.exit("floorplan: --slots takes x, y and an orientation for each SRAM")
        slots = [(float(args.slots[i]), float(args.slots[i + 1]), args.slots[i + 2])
                 for i in range(0, len(args.slots), 3)]
        if len(slots) != macros:
            sys.exit(f"floorplan: {len(slots)} slots for {macros} {args.macro} instances")
        blocked_area = column_blocked_area(slots, macro_width, macro_height)
    core_area = (width - 2 * margin) * (height - 2 * margin)
    if args.outline == "L":
        core_area -= width * height / 4
    free_area = core_area - blocked_area
    utilization = counted_area / free_area
    check_slots(slots, width, height, macro_width, macro_height, args.outline)

    values = [
        ("die_width", f"{width:.3f}"),
        ("die_height", f"{height:.3f}"),
        ("core_margin", f"{margin:.3f}"),
        *([("notch_x", f"{width / 2:.3f}"), ("notch_y", f"{height / 2:.3f}")] if args.outline == "L"
          else [("outline", args.outline)]),
        *([("symbol_pins", f"{{{args.symbol_pins[0]:.3f} {args.symbol_pins[1]:.3f}}}")] if args.symbol_pins else []),
        ("macro_halo", f"{HALO:.3f}"),
        ("channel_width", f"{CHANNEL:.3f}"),
        ("macro_slots", "{" + " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in slots) + "}"),
        ("cell_area", f"{cell_area:.1f}"),
        ("scan_growth", f"{scan_growth:.1f}"),
        ("counted_area", f"{counted_area:.1f}"),
        ("free_area", f"{free_area:.1f}"),
        ("flops", str(flops)),
        ("utilization_target", f"{UTILIZATION:.3f}"),
        ("utilization", f"{utilization:.4f}"),
        ("signal_layers", "M2-M7"),
        ("clock_layers", "M4-M7"),
    ]
    with open(args.output, "w") as handle:
        for key, value in values:
            handle.write(f"set {key} {value}\n")
    for key, value in values:
        print(f"{key:28s} {value}")
    if utilization > UTILIZATION_LIMIT + 1e-9:
        sys.exit(f"floorplan: starting utilization {utilization:.4f} lies above "
                 f"{UTILIZATION_LIMIT:.3f} in the fixed outline")


if __name__ == "__main__":
    main()
