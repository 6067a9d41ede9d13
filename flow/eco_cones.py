#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import sys


def family(master):
    match = re.match(r"^(.+?)x(?:p\d+|\d+)f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"eco cones: no module in {path}")
        self.top = module.group(1)
        self.path = path
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [word.strip() for word in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            if master not in directions:
                sys.exit(f"eco cones: no LEF view of {master}")
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                nets = self.split_nets(expression)
                if len(nets) == 1 and pin in directions[master]:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            self.cells[name] = (master, connections)
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def split_nets(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = expression.strip("{} \n").split(",")
        else:
            parts = [expression]
        nets = []
        for part in parts:
            part = part.strip()
            if part.startswith("\\"):
                part = part[1:]
            nets.append(part)
        return nets

    def is_sequential(self, name):
        master, connections = self.cells[name]
        return "CLK" in self.directions[master] or "clk" in self.directions[master]

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.directions[master].get(pin) != "OUTPUT"}

    def outputs_of(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.directions[master].get(pin) == "OUTPUT"}


# SIGNATURES
# Every net is simulated on the same random words of the register outputs, SRAM outputs and input
# ports in both netlists, and a register's clones get its words. Nets with equal words are taken as
# equal, and the equivalence check of the patched layout proves it.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(f"({text}) & MASK", f"{cell}/{pin}", "eval")
    return functions


def signatures(netlist, functions):
    words = {}
    for port in netlist.inputs:
        words[port] = random.Random("port " + port).getrandbits(WIDTH)
    pending = {}
    for name in netlist.cells:
        if netlist.is_sequential(name):
            for pin, net in netlist.outputs_of(name).items():
                register = re.sub(r"_clone\d+$", "", name)
                words[net] = random.Random(f"register {register} {pin}").getrandbits(WIDTH)
        else:
            pending[name] = len(set(netlist.inputs_of(name).values()))
    ready = [name for name, count in pending.items() if count == 0]
    waiting = collections.defaultdict(list)
    for name in pending:
        for net in set(netlist.inputs_of(name).values()):
            waiting[net].append(name)
    for net in list(words):
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, connections = netlist.cells[name]
        if master not in functions:
            sys.exit(f"eco cones: no Liberty function for {master}")
        values = {pin: words[net] for pin, net in netlist.inputs_of(name).items()}
        values["MASK"] = MASK
        for pin, net in netlist.outputs_of(name).items():
            words[net] = eval(functions[master][pin], {}, values)
            for reader in waiting.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    unkeyed = [name for name, count in pending.items() if count > 0]
    if unkeyed:
        sys.exit(f"eco cones: {len(unkeyed)} gates lie on a loop or an undriven net, such as {unkeyed[0]}")
    return words


# CHANGED REGISTERS
# Register data inputs and the inputs of clock gates and SRAMs that both netlists have are compared.
# Only register data may change, and clones follow their register.
def changed_sinks(old, old_words, new, new_words):
    changed = []
    for name in sorted(new.cells):
        if not new.is_sequential(name):
            continue
        if name not in old.cells:
            sys.exit(f"eco cones: {name} is not in {old.path}")
        for pin, net in sorted(new.inputs_of(name).items()):
            if pin in ("CLK", "clk"):
                continue
            old_net = old.inputs_of(name).get(pin)
            if old_net is None:
                sys.exit(f"eco cones: {name} has no pin {pin} in {old.path}")
            if old_words[old_net] != new_words[net]:
                if pin != "D":
                    sys.exit(f"eco cones: {name}/{pin} changed, and only register data inputs may change")
                changed.append(name)
    for port in sorted(new.outputs):
        if port in old.outputs and not port.startswith("scan_out") and old_words[port] != new_words[port]:
            sys.exit(f"eco cones: the output {port} changed")
    return changed


# NEW CONES
# A cone is followed back from each changed register until a net whose words the old netlist has.
# Those nets are the anchors, and the gates on the way are the new cells. Words that are almost
# constant say little, so such nets are not taken as anchors. Of several equal nets, one that the old
# cones alone read is taken first, then the one with the fewest loads.
def new_cones(changed, old, old_words, new, new_words):
    rare = WIDTH // 256
    old_cone = dead_gates(old, [old.inputs_of(name)["D"] for name in changed], [])
    old_cone_nets = {net for name in old_cone for net in old.outputs_of(name).values()}
    candidates = {}
    for net, word in old_words.items():
        if rare <= bin(word).count("1") <= WIDTH - rare:
            rank = (net not in old_cone_nets, len(old.loads.get(net, [])), net)
            if word not in candidates or rank < candidates[word][0]:
                candidates[word] = (rank, net)
    cells = []
    seen = set()
    anchors = {}
    stack = [new.inputs_of(name)["D"] for name in changed]
    while stack:
        net = stack.pop()
        if new_words[net] in candidates:
            anchors[net] = candidates[new_words[net]][1]
            continue
        name, pin = new.drivers[net]
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        stack.extend(new.inputs_of(name).values())
    return sorted(cells), anchors


# DEAD GATES
# The old gates that only the changed registers read are left with no load. The layout's own buffers
# and inverters count too.
def dead_gates(old, freed_nets, kept_nets):
    live = set()
    stack = list(kept_nets)
    for name in old.cells:
        if old.is_sequential(name):
            stack.extend(net for pin, net in old.inputs_of(name).items() if net not in freed_nets or pin != "D")
    stack.extend(old.outputs)
    freed = set(freed_nets)
    stack = [net for net in stack if net not in freed or net in kept_nets]
    while stack:
        net = stack.pop()
        if net not in old.drivers:
            continue
        name, pin = old.drivers[net]
        if name in live or old.is_sequential(name):
            continue
        live.add(name)
        stack.extend(old.inputs_of(name).values())
    dead = set()
    stack = list(freed_nets)
    while stack:
        net = stack.pop()
        if net not in old.drivers:
            continue
        name, pin = old.drivers[net]
        if name in live or name in dead or old.is_sequential(name):
            continue
        dead.add(name)
        stack.extend(old.inputs_of(name).values())
    return dead


def compare(old, old_words, new, new_words):
    changed = changed_sinks(old, old_words, new, new_words)
    copies = [name for name in old.cells if re.sub(r"_clone\d+$", "", name) in changed]
    cells, anchors = new_cones(changed, old, old_words, new, new_words)
    freed = [old.inputs_of(name)["D"] for name in copies]
    dead = dead_gates(old, freed, set(anchors.values()))
    new_nets = {net for name in cells for net in new.outputs_of(name).values()}
    dead_nets = {net for name in dead for net in old.outputs_of(name).values()}
    lose = {net for name in dead for net in old.inputs_of(name).values()}
    touched = (set(anchors.values()) | set(freed) | lose) - dead_nets
    return {"changed": changed, "copies": copies, "cells": cells, "anchors": anchors, "dead": dead,
            "new_nets": new_nets, "dead_nets": dead_nets, "touched": touched}


def summary(title, old, new, result):
    units = collections.Counter(re.sub(r"\[\d+\]", "[*]", name.split("$")[0]) for name in result["changed"])
    added = collections.Counter(family(new.cells[name][0]) for name in result["cells"])
    removed = collections.Counter(family(old.cells[name][0]) for name in result["dead"])
    lines = [
        title,
        f"  old netlist   {old.path}: {len(old.cells)} cells",
        f"  new netlist   {new.path}: {len(new.cells)} cells",
        f"  registers whose next state changed  {len(result['changed'])}, "
        f"and {len(result['copies']) - len(result['changed'])} copies of them",
    ]
    lines += [f"    {count:5d}  {unit}" for unit, count in sorted(units.items())]
    lines += [
        f"  cells added    {len(result['cells'])}  ({', '.join(f'{k} {v}' for k, v in added.most_common())})",
        f"  cells removed  {len(result['dead'])}  ({', '.join(f'{k} {v}' for k, v in removed.most_common())})",
        f"  anchor nets    {len(result['anchors'])}",
        f"  old nets with other pins  {len(result['touched'])}",
        f"  new nets       {len(result['new_nets'])}",
        f"  nets removed   {len(result['dead_nets'])}",
    ]
    return lines


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl lists for the layout's ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, directions)
    new_words = signatures(new, functions)

    # ESTIMATE
    # The two synthesized netlists give the estimate, and the layout's netlist the plan. Both must
    # name the same registers.
    old = Netlist(args.old, directions)
    estimate = compare(old, signatures(old, functions), new, new_words)
    layout = Netlist(args.layout, directions)
    plan = compare(layout, signatures(layout, functions), new, new_words)
    if estimate["changed"] != plan["changed"]:
        sys.exit("eco cones: the synthesized and the layout netlists disagree on the changed registers")
    lines = summary("estimate from the synthesized netlists", old, new, estimate)
    lines += summary("plan on the layout", layout, new, plan)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join("eco cones: " + line for line in lines))

    # PLAN
    # Cells and nets are named afresh, and a cell's pins name either a new net or a layout net.
    name_of_cell = {name: f"eco_cell_{index}" for index, name in enumerate(plan["cells"], 1)}
    name_of_net = {net: f"eco_net_{index}" for index, net in enumerate(sorted(plan["new_nets"]), 1)}
    with open(args.plan, "w") as handle:
        handle.write("set eco_cells {\n")
        for name in plan["cells"]:
            master, connections = new.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                pins += [pin, tcl(name_of_net.get(net) or plan["anchors"][net])]
            handle.write(f"  {{{name_of_cell[name]} {master} {{{' '.join(pins)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name in plan["copies"]:
            original = re.sub(r"_clone\d+$", "", name)
            handle.write(f"  {{{tcl(name)} D {name_of_net[new.inputs_of(original)['D']]}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_expected {{added {len(plan['cells'])} removed {len(plan['dead'])}}}\n")


if __name__ == "__main__":
    main()
