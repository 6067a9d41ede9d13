#!/usr/bin/env python3
"""Break the sign-off power of cpr_slice down by category and by unit."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

from report_files import plain, read_text

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]
CATEGORIES = [
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Combinational logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("Pads", "pad_power_mw"),
]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_TOLERANCE = 0.01
CLOCK_PREFIXES = ("clkbuf_", "clock_feed_", "clock_tap_")
SPARE_PREFIX = "spare_"
SUPPLY_USES = {"POWER", "GROUND"}
PORT_KEYWORDS = {"input", "output", "inout"}
NET_KEYWORDS = {"wire", "wand", "wor", "tri", "reg", "supply0", "supply1"}

CORNER_HEADER = TSV_HEADER + ["wire_pf", "pin_pf"]
HELD_HEADER = ["instance", "cell", "internal_w"]
FLAVOURS = [("LVT", "_ASAP7_75t_L"), ("SLVT", "_ASAP7_75t_SL"), ("RVT", "_ASAP7_75t_R")]
FLOP_CELLS = ("SDFH",)
HOLD_PREFIXES = ("hold",)
REPAIR_PREFIXES = {"rebuffer": "rebuffering on timing paths", "split": "load splitting on timing paths",
                   "clone": "gate cloning on timing paths", "wire": "long-wire repair",
                   "load_slew": "slew and load repair"}
PORT_BUFFER_PREFIXES = ("input", "output")

CLOCK_ROW = "clock tree"
SPARE_ROW = "spare cells"
SRAM_ROW = "SRAMs"
PORT_ROW = "output ports"
UNLOADED_ROW = "no register or port reached"
PHYSICAL_ROW = "fill, tap and decap cells"
TOP_ROW = "top level"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


def fail(text):
    sys.exit(f"power breakdown: {text}")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# SIGN-OFF REPORT
def read_figures(report_dir):
    path = f"{report_dir}/report.json"
    try:
        figures = json.loads(read_text(path, fail))["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no figures: {error}")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for key in FIGURES:
        if key not in figures:
            fail(f"{path} has no figure {key}")
        value = figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} gives {key} as {value!r}, which is not a number")
        values[key] = float(value)
    if values["power_mw"] <= 0:
        fail(f"{path} gives a total power of {values['power_mw']} mW")
    return values


# INSTANCE TABLES
def read_table(path, header):
    lines = read_text(path, fail).splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header '{' '.join(header)}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header) or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        name = plain(fields[0])
        if name in rows:
            fail(f"{path}:{number}: {name} is listed twice")
        rows[name] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = macro_name = None
        for line in read_text(path, fail).splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) > 1:
                macro_name = fields[1]
                macro = masters.setdefault(macro_name, {"class": "", "pins": {}, "area": 0.0})
                pin = None
            elif macro is None:
                continue
            elif keyword == "PIN" and len(fields) > 1:
                base = plain(fields[1]).split("[")[0]
                pin = macro["pins"].setdefault(base, {"direction": "INOUT", "use": "SIGNAL"})
            elif keyword == "CLASS" and pin is None and len(fields) > 1:
                macro["class"] = fields[1]
            elif keyword == "SIZE" and pin is None and len(fields) > 3:
                macro["area"] = float(fields[1]) * float(fields[3])
            elif keyword == "DIRECTION" and pin is not None and len(fields) > 1:
                pin["direction"] = fields[1]
            elif keyword == "USE" and pin is not None and len(fields) > 1:
                pin["use"] = fields[1]
            elif keyword == "END" and len(fields) > 1:
                if pin is not None:
                    pin = None
                elif fields[1] == macro_name:
                    macro = None
    return masters


def signal_pins(master):
    return [pin for pin in master["pins"].values() if pin["use"] not in SUPPLY_USES]


def is_stop(master):
    return master["class"] == "BLOCK" or any(pin["use"] == "CLOCK" for pin in master["pins"].values())


# NETLIST
class Tokens:
    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(read_text(path, fail)) if not token.startswith(("//", "/*"))]
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"{self.path}: expected '{token}' but found '{found}' at token {self.index}")

    def closes(self, token):
        found = self.take()
        if found not in (",", token):
            fail(f"{self.path}: expected ',' or '{token}' but found '{found}' at token {self.index}")
        return found == token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # A constant gives None, because it is no net.
    def reference(self):
        token = self.take()
        if "'" in token:
            return None
        if not (token[0] == "\\" or token[0] == "_" or token[0].isalpha()):
            fail(f"{self.path}: expected a net but found '{token}' at token {self.index}")
        name = plain(token)
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if not bit.isdigit():
                fail(f"{self.path}: cannot read the bit select of {name} at token {self.index}")
            self.expect("]")
            name += f"[{bit}]"
        return name


def read_netlist(path):
    tokens = Tokens(path)
    instances = {}
    output_ports = set()
    aliases = []
    modules = 0
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, so it is not flat")
            tokens.skip_statement()
        elif keyword == "endmodule":
            continue
        elif keyword in PORT_KEYWORDS:
            bits = [None]
            if tokens.peek() == "[":
                tokens.take()
                first = tokens.take()
                tokens.expect(":")
                last = tokens.take()
                tokens.expect("]")
                if not (first.isdigit() and last.isdigit()):
                    fail(f"{path}: cannot read the range of a port at token {tokens.index}")
                bits = range(min(int(first), int(last)), max(int(first), int(last)) + 1)
            names = [plain(tokens.take())]
            while not tokens.closes(";"):
                names.append(plain(tokens.take()))
            if keyword != "input":
                output_ports.update(name if bit is None else f"{name}[{bit}]" for name in names for bit in bits)
        elif keyword in NET_KEYWORDS:
            tokens.skip_statement()
        elif keyword == "assign":
            target = tokens.reference()
            tokens.expect("=")
            source = tokens.reference()
            tokens.expect(";")
            if target and source:
                aliases.append((target, source))
        else:
            name = plain(tokens.take())
            tokens.expect("(")
            pins = []
            if tokens.peek() == ")":
                tokens.take()
            else:
                while True:
                    tokens.expect(".")
                    pin = plain(tokens.take())
                    tokens.expect("(")
                    nets = []
                    if tokens.peek() == "{":
                        tokens.take()
                        while True:
                            nets.append(tokens.reference())
                            if tokens.closes("}"):
                                break
                    elif tokens.peek() != ")":
                        nets.append(tokens.reference())
                    tokens.expect(")")
                    pins.append((pin, [net for net in nets if net]))
                    if tokens.closes(")"):
                        break
            tokens.expect(";")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = (keyword, pins)
    if not instances:
        fail(f"{path} holds no instances")
    if not output_ports:
        fail(f"{path} declares no output ports")

    # Nets joined by assign statements are one net.
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    for target, source in aliases:
        if root(target) != root(source):
            parent[root(target)] = root(source)
    if parent:
        output_ports = {root(net) for net in output_ports}
        instances = {name: (cell, [(pin, [root(net) for net in nets]) for pin, nets in pins])
                     for name, (cell, pins) in instances.items()}
    return instances, output_ports


# FORWARD SEARCH
# Registers and macros end the search. Register clock pins are reached by the clock tree only and count
# for no unit. Every other input pin of a register (D, SI, SE and a clock gate's ENA) and every input
# pin of a macro counts for the unit of its instance.
def search_units(instances, masters, output_ports, starts):
    names = sorted(instances)
    number = {name: index for index, name in enumerate(names)}
    drives = [[] for _ in names]
    loads = defaultdict(list)
    stops = [False] * len(names)
    for index, name in enumerate(names):
        cell, pins = instances[name]
        master = masters[cell]
        is_macro = master["class"] == "BLOCK"
        stops[index] = is_stop(master)
        for pin, nets in pins:
            entry = master["pins"].get(pin)
            if entry is None:
                fail(f"pin {pin} of {name} is not in the LEF of {cell}")
            if entry["use"] in SUPPLY_USES:
                continue
            if entry["direction"] in ("OUTPUT", "INOUT"):
                drives[index] += nets
            if entry["direction"] in ("INPUT", "INOUT"):
                counts = is_macro or entry["use"] != "CLOCK"
                for net in nets:
                    loads[net].append((index, counts))

    registers = [index for index in range(len(names)) if stops[index]]
    bit = {index: position for position, index in enumerate(registers)}
    masks = defaultdict(int)
    for index in registers:
        masks[unit_of(names[index]) or TOP_ROW] |= 1 << bit[index]
    units = sorted(masks)

    def begin(index):
        reached = 0
        port = False
        following = set()
        for net in drives[index]:
            port = port or net in output_ports
            for load, counts in loads.get(net, ()):
                if not stops[load]:
                    following.add(load)
                elif counts:
                    reached |= 1 << bit[load]
        return [index, reached, port, iter(sorted(following))]

    # Reached registers are kept as bit sets per cell, so cones that meet are searched once.
    reach = {}
    on_path = set()
    for start in sorted(number[name] for name in starts):
        if start in reach:
            continue
        frames = [begin(start)]
        on_path.add(start)
        while frames:
            frame = frames[-1]
            for following in frame[3]:
                if following in reach:
                    frame[1] |= reach[following][0]
                    frame[2] = frame[2] or reach[following][1]
                elif following in on_path:
                    fail(f"combinational loop through {names[following]}")
                else:
                    on_path.add(following)
                    frames.append(begin(following))
                    break
            else:
                frames.pop()
                on_path.discard(frame[0])
                reach[frame[0]] = (frame[1], frame[2])
                if frames:
                    frames[-1][1] |= frame[1]
                    frames[-1][2] = frames[-1][2] or frame[2]

    # Ties go to the unit first in name order, so the same netlist always gives the same rows.
    result = {}
    for name in starts:
        reached, port = reach[number[name]]
        best = None
        best_count = 0
        if reached:
            for unit in units:
                count = (reached & masks[unit]).bit_count()
                if count > best_count:
                    best, best_count = unit, count
        result[name] = best or (PORT_ROW if port else UNLOADED_ROW)
    return result


# CELL CLASSES
def prefixed(name, prefix):
    return re.match(rf"{re.escape(prefix)}\d", name) is not None


def clock_tree(instances, masters):
    driver = {}
    pending = []
    for name, (cell, pins) in instances.items():
        for pin, nets in pins:
            entry = masters[cell]["pins"].get(pin)
            if entry is None or entry["use"] in SUPPLY_USES:
                continue
            if entry["direction"] in ("OUTPUT", "INOUT"):
                for net in nets:
                    driver[net] = name
            elif entry["use"] == "CLOCK":
                pending += nets

    # Walk back from every clock pin through buffers, inverters and clock gates.
    cells = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell, pins = instances[name]
        if not cell.startswith(("BUF", "INV", "ICG")):
            continue
        cells.add(name)
        for pin, nets in pins:
            entry = masters[cell]["pins"][pin]
            if entry["direction"] == "INPUT" and (entry["use"] == "CLOCK" or not cell.startswith("ICG")):
                pending += nets
    return cells


def cell_class(name, cell, master, clock_cells, flop_outputs, pins, unit_row):
    if not signal_pins(master):
        return PHYSICAL_ROW
    if name.startswith(SPARE_PREFIX):
        return SPARE_ROW
    if cell.startswith("ICG"):
        return "clock gates"
    if name in clock_cells or name.startswith(CLOCK_PREFIXES):
        return "clock-tree buffers and inverters"
    if cell.startswith(FLOP_CELLS):
        return "flip-flops"
    if cell.startswith("INV") and any(net in flop_outputs for pin, nets in pins if pin == "A" for net in nets):
        return "inverters behind flops"
    if any(prefixed(name, prefix) for prefix in HOLD_PREFIXES):
        return "hold buffers (hold*)"
    for prefix in REPAIR_PREFIXES:
        if prefixed(name, prefix):
            return f"timing repair ({prefix}*)"
    if any(prefixed(name, prefix) for prefix in PORT_BUFFER_PREFIXES):
        return "port buffers (input*, output*)"
    if unit_row in (CLOCK_ROW, SPARE_ROW, SRAM_ROW, PORT_ROW, UNLOADED_ROW, TOP_ROW, PHYSICAL_ROW):
        return f"other logic, {unit_row}"
    return f"combinational, {unit_row}"


# TABLES
def milliwatts(value):
    return "< 0.01" if 0 < value < 0.005 else f"{value:.2f}"


def percent(part, whole):
    share = 100 * part / whole
    return "< 0.1" if 0 < share < 0.05 else f"{share:.1f}"


def simple_table(header, rows, total):
    widths = [max(len(line[column]) for line in [header, total] + rows) for column in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    dashes = "  ".join("-" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [dashes, line(total), rule]


def class_tables(args, signoff, instances, masters, unit_rows):
    corners = {}
    for path in args.corners:
        corner = path.rsplit("/", 1)[-1].split(".")[0].upper()
        corners[corner] = read_table(path, CORNER_HEADER)
        missing = sorted(set(signoff) - set(corners[corner]))
        if missing or len(corners[corner]) != len(signoff):
            fail(f"{path} does not list the same instances as the sign-off table ({len(missing)} missing, "
                 f"for example {missing[:1]})")
    if sorted(corners) != ["FF", "SS", "TT"]:
        fail(f"the corner files are for {', '.join(sorted(corners))}, not SS, TT and FF")
    held = read_table(args.held, HELD_HEADER)

    flop_outputs = {net for name, (cell, pins) in instances.items() if cell.startswith(FLOP_CELLS)
                    for pin, nets in pins if pin == "QN" for net in nets}
    clock_cells = clock_tree(instances, masters)
    logic = [name for name, (cell, _) in signoff.items() if masters[cell]["class"] != "BLOCK"]
    srams = sorted(set(signoff) - set(logic))

    # CLASS TABLE
    count = defaultdict(int)
    area = defaultdict(float)
    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    wire_share = {}
    classes = {}
    for name in logic:
        cell, values = signoff[name]
        pins = instances[name][1] if name in instances else []
        row = cell_class(name, cell, masters[cell], clock_cells, flop_outputs, pins, unit_rows[name])
        classes[name] = row
        count[row] += 1
        area[row] += masters[cell]["area"]
        internal, switching, leakage = (value * 1e3 for value in values[:3])
        if row in ("clock gates", "clock-tree buffers and inverters"):
            wire, pin_load = corners["TT"][name][1][4:6]
            if wire + pin_load <= 0:
                fail(f"the clock driver {name} has no load capacitance in the TT session")
            wire_share[name] = wire / (wire + pin_load)
            power["clock wires"][1] += switching * wire_share[name]
            switching *= 1 - wire_share[name]
        for index, value in enumerate((internal, switching, leakage)):
            power[row][index] += value
    count["clock wires"] = len(wire_share)

    logic_total = sum(sum(signoff[name][1][:3]) for name in logic) * 1e3
    class_total = sum(sum(values) for values in power.values())
    if abs(class_total - logic_total) > TOTAL_TOLERANCE * logic_total:
        fail(f"the cell classes add up to {class_total:.3f} mW but the logic of the sign-off table to "
             f"{logic_total:.3f} mW, more than {100 * TOTAL_TOLERANCE:.0f}% apart")
    session_total = sum(corners["TT"][name][1][3] for name in logic) * 1e3
    if abs(session_total - logic_total) > TOTAL_TOLERANCE * logic_total:
        fail(f"the TT session gives the logic {session_total:.3f} mW but the sign-off table "
             f"{logic_total:.3f} mW, more than {100 * TOTAL_TOLERANCE:.0f}% apart")

    order = sorted(power, key=lambda row: (row.startswith(("combinational", "other")), -sum(power[row]), row))
    class_rows = [[row, str(count[row]), "" if row == "clock wires" else f"{area[row]:.1f}",
                   *(f"{value:.3f}" for value in power[row]), f"{sum(power[row]):.3f}"] for row in order]
    totals = [sum(power[row][index] for row in power) for index in range(3)]
    lines = ["", f"The logic draws {logic_total:.2f} mW at TT on the workload, {len(srams)} SRAMs apart. By cell class:", ""]
    lines += simple_table(["Class", "Instances", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                           "Total (mW)"], class_rows,
                          ["Logic", str(sum(count[row] for row in count if row != "clock wires")),
                           f"{sum(area.values()):.1f}", *(f"{value:.3f}" for value in totals), f"{class_total:.3f}"])
    present = sorted({row for row in power if "(" in row})
    lines += ["", "Inverters behind flops are the inverters on a flop's QN net. The clock tree is every buffer and "
                  "inverter that a clock pin reaches backwards, and every clkbuf_, clock_feed_ and clock_tap_ "
                  "cell. The switching power of each clock driver is split by the wire and pin capacitance of "
                  "its net at TT, and the clock wires row holds the wire part. The rows with a prefix are, by "
                  "instance name: hold* from hold repair, rebuffer* from rebuffering, load_slew* from slew and load "
                  "repair, input* and output* on the ports. Prefixes split*, wire* and clone* are looked for too, "
                  "and the rows present are " + ", ".join(present) + ". Combinational cells without a unit in their "
                  "name are charged as in the unit table, and the cloned flops (suffix _clone) count as flops."]

    # FLOP INTERNAL POWER
    flops = [name for name in logic if classes[name] == "flip-flops"]
    missing = [name for name in flops if name not in held]
    if missing:
        fail(f"{args.held} has no held power for {len(missing)} flops, for example {missing[0]}")
    workload = sum(corners["TT"][name][1][0] for name in flops) * 1e3
    clock_part = sum(held[name][1][0] for name in flops) * 1e3
    lines += [""] + simple_table(["Flop internal power", "Power (mW)", "Share (%)"],
                                 [["clock pin", f"{clock_part:.3f}", percent(clock_part, workload)],
                                  ["data", f"{workload - clock_part:.3f}", percent(workload - clock_part, workload)]],
                                 ["Flops", f"{workload:.3f}", "100.0"])
    lines += ["", "The clock-pin part is the flops' internal power in the TT session with the density of D, SI, SE "
                  "and every pin of the QN net set to 0 at the workload's duty, and the data part is the rest."]

    # LEAKAGE BY CORNER
    flavour_rows = []
    by_flavour = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    for name in logic:
        cell = signoff[name][0]
        if not signal_pins(masters[cell]):
            continue
        flavour = next((label for label, suffix in FLAVOURS if cell.endswith(suffix)), None)
        if flavour is None:
            fail(f"cell {cell} of {name} has no Vt flavour in its name")
        cells[flavour] += 1
        for corner in corners:
            by_flavour[flavour][corner] += corners[corner][name][1][2] * 1e3
    header = ["Leakage (mW)", "Cells", "SS", "TT", "FF"]
    for label, _ in FLAVOURS:
        flavour_rows.append([label, str(cells[label])] + [f"{by_flavour[label][corner]:.4f}"
                                                          for corner in ("SS", "TT", "FF")])
    total = ["Logic", str(sum(cells.values()))] + [f"{sum(by_flavour[label][corner] for label, _ in FLAVOURS):.4f}"
                                                    for corner in ("SS", "TT", "FF")]
    lines += [""] + simple_table(header, flavour_rows, total)
    sram_leakage = [sum(corners[corner][name][1][2] for name in srams) * 1e3 for corner in ("SS", "TT", "FF")]
    lines += ["", f"The {len(srams)} SRAMs leak {sram_leakage[1]:.4f} mW. Their Liberty view is typical-only, so "
                  "the same figure stands at every corner. Each corner is one timing session on the routed database "
                  "with that corner's Liberty for every flavour, and the TT session's logic total "
                  f"({session_total:.3f} mW) is within {100 * TOTAL_TOLERANCE:.0f}% of the sign-off table's."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-dir", required=True, help="sign-off output folder of the block")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro")
    parser.add_argument("--corners", required=True, nargs=3, metavar="TSV",
                        help="instance power of the routed database at SS, TT and FF, one file per corner")
    parser.add_argument("--held", required=True, help="flop internal power at TT with the data side held")
    parser.add_argument("--output", help="file for the tables as a reStructuredText fragment")
    args = parser.parse_args()

    figures = read_figures(args.report_dir)
    signoff = read_table(f"{args.report_dir}/power/instances.tsv", TSV_HEADER)
    power = {name: (cell, values[3] * 1e3) for name, (cell, values) in signoff.items()}
    table_total = sum(value for _, value in power.values())
    if abs(table_total - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
        fail(f"the instance table adds up to {table_total:.3f} mW but report.json gives "
             f"{figures['power_mw']:.3f} mW, more than {100 * TOTAL_TOLERANCE:.0f}% apart")

    masters = read_lef(args.lef)
    instances, output_ports = read_netlist(args.netlist)
    for name, (cell, _) in sorted(instances.items()):
        if cell not in masters:
            fail(f"cell {cell} of {name} has no LEF")

    # ROW OF EVERY INSTANCE
    rows = {}
    unnamed = []
    for name, (cell, _) in sorted(power.items()):
        master = masters.get(cell)
        if master is None:
            fail(f"cell {cell} of {name} has no LEF")
        if not signal_pins(master):
            rows[name] = PHYSICAL_ROW
            continue
        if name not in instances:
            fail(f"{name} ({cell}) is in the power table but not in {args.netlist}")
        if master["class"] == "BLOCK":
            rows[name] = SRAM_ROW
        elif name.startswith(CLOCK_PREFIXES):
            rows[name] = CLOCK_ROW
        elif name.startswith(SPARE_PREFIX):
            rows[name] = SPARE_ROW
        elif unit_of(name):
            rows[name] = unit_of(name)
        elif is_stop(master):
            rows[name] = TOP_ROW
        else:
            unnamed.append(name)
    rows.update(search_units(instances, masters, output_ports, unnamed))

    count = defaultdict(int)
    total = defaultdict(float)
    for name, row in rows.items():
        count[row] += 1
        total[row] += power[name][1]
    sram_units = {unit_of(name) for name, row in rows.items() if row == SRAM_ROW}
    sram_label = f"SRAMs in {', '.join(sorted(sram_units))}" if sram_units else SRAM_ROW

    physical = None
    if PHYSICAL_ROW in count and total[PHYSICAL_ROW] == 0:
        physical = count.pop(PHYSICAL_ROW)
        del total[PHYSICAL_ROW]

    # CATEGORY TABLE
    whole = figures["power_mw"]
    category_rows = [[label, milliwatts(figures[key]), percent(figures[key], whole)]
                     for label, key in CATEGORIES if figures[key] != 0]
    category_rows.append(["Leakage, included in the rows above", milliwatts(figures["leakage_power_mw"]),
                          percent(figures["leakage_power_mw"], whole)])
    lines = simple_table(["Category", "Power (mW)", "Share (%)"], category_rows,
                         ["Total", milliwatts(whole), "100.0"])
    lines += ["", f"The workload runs for {figures['workload_ns']:.1f} ns at TT and takes "
                  f"{figures['workload_energy_nj']:.2f} nJ."]

    # UNIT TABLE
    def label(row):
        if row == SRAM_ROW:
            return sram_label
        return f"{row} without SRAMs" if row in sram_units else row

    order = sorted(total, key=lambda row: (-total[row], row))
    unit_rows = [[label(row), str(count[row]), milliwatts(total[row]), percent(total[row], table_total)]
                 for row in order]
    lines += [""] + simple_table(["Unit", "Instances", "Power (mW)", "Share (%)"], unit_rows,
                                 ["Total", str(sum(count.values())), milliwatts(table_total), "100.0"])
    lines += ["", "The unit rows and the category rows are two cuts of the same total. The clock network category "
                  "holds the clock buffers and clock gates, and its switching power includes the load of every "
                  "register clock pin. The unit rows charge each clock gate to its own unit. A cell without a unit "
                  "in its name is charged to the unit that owns most of the registers its output reaches through "
                  "logic."]
    if physical:
        lines += ["", f"The {physical} fill, tap and decap cells draw no power."]

    lines += class_tables(args, signoff, instances, masters, rows)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        try:
            with open(args.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.output}: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
