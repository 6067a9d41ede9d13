#!/usr/bin/env python3
"""Break the sign-off power of cpr_slice down by category and by unit."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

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

CLOCK_ROW = "clock tree"
SPARE_ROW = "spare cells"
SRAM_ROW = "SRAMs"
PORT_ROW = "output ports"
UNLOADED_ROW = "no register or port reached"
PHYSICAL_ROW = "fill, tap and decap cells"
TOP_ROW = "top level"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
ESCAPE = re.compile(r"\\(.)")


def fail(text):
    sys.exit(f"power breakdown: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Netlist names are escaped identifiers and the power table may escape brackets, so both drop every
# backslash before they are compared.
def plain(name):
    return ESCAPE.sub(r"\1", name)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# SIGN-OFF REPORT
def read_figures(report_dir):
    path = f"{report_dir}/report.json"
    try:
        figures = json.loads(read_text(path))["figures"]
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


def read_instances(report_dir):
    path = f"{report_dir}/power/instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        fail(f"{path} does not start with the header '{' '.join(TSV_HEADER)}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TSV_HEADER) or not fields[0] or not fields[1]:
                raise ValueError
            total = float(fields[5])
            if not all(math.isfinite(float(field)) for field in fields[2:]):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        name = plain(fields[0])
        if name in rows:
            fail(f"{path}:{number}: {name} is listed twice")
        rows[name] = (fields[1], total * 1e3)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = macro_name = None
        for line in read_text(path).splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) > 1:
                macro_name = fields[1]
                macro = masters.setdefault(macro_name, {"class": "", "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif keyword == "PIN" and len(fields) > 1:
                base = plain(fields[1]).split("[")[0]
                pin = macro["pins"].setdefault(base, {"direction": "INOUT", "use": "SIGNAL"})
            elif keyword == "CLASS" and pin is None and len(fields) > 1:
                macro["class"] = fields[1]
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
        self.tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-dir", required=True, help="sign-off output folder of the block")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro")
    parser.add_argument("--output", help="file for the tables as a reStructuredText fragment")
    args = parser.parse_args()

    figures = read_figures(args.report_dir)
    power = read_instances(args.report_dir)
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
