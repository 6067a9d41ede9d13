#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

TOP = "cpr_slice"
CHAINS = 9
RING_CHAIN = 8
CLOCK_PORTS = ("clk", "ring_clk")
MODELS = ["tb/models/icg_asap7.sv", "tb/models/fakeram_256x64.sv"]
HARNESS = "scripts/scan_shift_tb.sv"
EXTRA_CYCLES = 256
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(text):
    print(f"scan shift: {text}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module {TOP} in {path}")
    ports = {}
    instances = {}
    alias = {}
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = plain(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            alias[plain(assignment.group(1))] = plain(assignment.group(2))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"cannot read the statement '{statement[:80]}' in {path}")
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3))}
        instances[plain(instance.group(2))] = (instance.group(1), pins)

    def resolve(net):
        for _ in range(64):
            if net not in alias:
                return net
            net = alias[net]
        fail(f"the assignments around {net} form a loop")

    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return ports, instances, resolve


def connectivity(instances, directions):
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        ports = directions[master]
        for pin, net in pins.items():
            if not net:
                continue
            if pin not in ports:
                fail(f"{master} has no pin {pin} ({name})")
            if ports[pin] == "output":
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/3_place.v")
    parser.add_argument("--liberty", nargs="+", default=os.environ.get("LIB_FILES", "").split())
    parser.add_argument("--models", nargs="+", default=MODELS, help="models of the clock gate and the SRAM")
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources, --top and plusargs are added")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.liberty:
        fail("no Liberty files (set LIB_FILES or give --liberty)")
    if not args.simulator:
        fail("no simulator command (set SIM or give --simulator)")
    os.makedirs(args.build, exist_ok=True)

    # CELL MODELS
    kit_models = os.path.join(args.build, "kit_cells.v")
    try:
        directions = cell_models.write_kit_models(args.liberty, args.models, kit_models,
                                                  os.path.join(args.build, "kit_cells.log"))
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    for path in args.models:
        directions.update(cell_models.module_ports(open(path).read()))

    ports, instances, resolve = read_netlist(args.netlist)
    stubs = os.path.join(args.build, "physical_cells.v")
    try:
        for master in cell_models.write_stubs(args.netlist, directions, stubs):
            directions[master] = {}
    except RuntimeError as error:
        fail(str(error))
    for name, (master, _) in instances.items():
        if master not in directions:
            fail(f"no model for {master} ({name})")
    loads, drivers = connectivity(instances, directions)

    def output_net(name):
        master, pins = instances[name]
        nets = [net for pin, net in pins.items() if directions[master].get(pin) == "output" and net]
        return nets[0] if len(nets) == 1 else None

    def single_input(name):
        master, pins = instances[name]
        inputs = [pin for pin, direction in directions[master].items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    # CLOCK DOMAINS
    def clock_root(net):
        for _ in range(64):
            if ports.get(net) == "input":
                return net
            found = drivers.get(net, [])
            if len(found) != 1:
                return None
            name, _ = found[0]
            master, pins = instances[name]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif PASS_CELL.match(master) and single_input(name):
                net = pins.get(single_input(name))
            else:
                return None
        return None

    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in directions[master]}
    if not scan_flops:
        fail(f"{args.netlist} holds no scan flops")
    domain = {}
    for name in scan_flops:
        clock_pin = next((pin for pin in ("CLK", "CK", "CLKN") if pin in instances[name][1]), None)
        domain[name] = clock_root(instances[name][1][clock_pin]) if clock_pin else None

    # CHAIN TRACE
    # From a scan input, each step follows buffers and inverters to the one scan input or scan output
    # that the net reaches. Hold repair can put buffers into a shift path.
    def next_hops(net):
        found = []
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                if ports.get(current) == "output" and current.startswith("scan_out["):
                    found.append(("port", current, inversions))
                for name, pin in loads.get(current, []):
                    master = instances[name][0]
                    if pin == "SI" and name in scan_flops:
                        found.append(("flop", name, inversions))
                    elif PASS_CELL.match(master) and single_input(name) == pin and output_net(name):
                        following.append((output_net(name), inversions + bool(INVERTING_CELL.match(master))))
            frontier = following
            if not frontier:
                break
        return found

    misses = []
    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            hops = next_hops(resolve(net))
            where = f"after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
            if len(hops) != 1:
                misses.append(f"chain {chain} {where} reaches {len(hops)} scan inputs or outputs, not one")
                break
            kind, name, hop_inversions = hops[0]
            inversions += hop_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    misses.append(f"chain {chain} {where} ends on {name}")
                    break
                chains[chain] = (flops, inversions)
                break
            if name in on_chain:
                misses.append(f"chain {chain} {where} reaches {name}, already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            master, pins = instances[name]
            inversions += "QN" in pins and output_net(name) == pins["QN"]
            net = output_net(name)
            if net is None:
                misses.append(f"chain {chain} {where} stops at {name}, which drives no net")
                break

    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain:
        misses.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    for chain, (flops, _) in chains.items():
        expected = "ring_clk" if chain == RING_CHAIN else "clk"
        strays = [name for name in flops if domain[name] != expected]
        if strays:
            misses.append(f"chain {chain} holds {len(strays)} flops not clocked by {expected}, such as {strays[0]}")

    # SHIFT SIMULATION
    longest = max([len(flops) for flops, _ in chains.values()] + [-(-len(scan_flops) // (CHAINS - 1))])
    cycles = longest + EXTRA_CYCLES
    trace = os.path.join(args.build, "shift_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    sources = [kit_models, stubs] + args.models + [args.netlist, HARNESS]
    command = shlex.split(args.simulator) + sources + ["--top", "scan_shift_tb", f"+cycles={cycles}",
                                                        f"+trace={trace}", f"+seed={args.seed}"]
    log = os.path.join(args.build, "shift_sim.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift simulation ran past {args.timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode} (see {log})")

    driven = {domain_name: [] for domain_name in CLOCK_PORTS}
    seen = {domain_name: [] for domain_name in CLOCK_PORTS}
    ended = False
    for line in open(trace) if os.path.exists(trace) else []:
        fields = line.split()
        if fields == ["end"]:
            ended = True
            break
        if len(fields) != 4 or fields[0] not in CLOCK_PORTS or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
            fail(f"cannot read the trace line '{line.strip()}'")
        driven[fields[0]].append(fields[2][::-1])
        seen[fields[0]].append(fields[3][::-1])
    if not ended or any(len(driven[name]) != cycles for name in CLOCK_PORTS):
        fail(f"the shift trace {trace} is incomplete")

    # LATENCY AND INVERSION
    # The smallest delay at which every later output equals the input, true or inverted, is the
    # chain's measured length. Unknown values match neither.
    for chain in range(CHAINS):
        own = "ring_clk" if chain == RING_CHAIN else "clk"
        other = "clk" if chain == RING_CHAIN else "ring_clk"
        inputs = "".join(bits[chain] for bits in driven[own])
        outputs = "".join(bits[chain] for bits in seen[own])
        inverted = inputs.translate(str.maketrans("01", "10"))
        measured = None
        for delay in range(1, cycles - EXTRA_CYCLES // 2):
            tail = outputs[delay:]
            if tail == inputs[:cycles - delay]:
                measured = (delay, 0)
                break
            if tail == inverted[:cycles - delay]:
                measured = (delay, 1)
                break
        held = len(set(bits[chain] for bits in seen[other])) == 1
        traced = chains.get(chain)
        text = f"scan chain {chain} on {own}: "
        text += f"{len(traced[0])} flops, {traced[1]} inversions, " if traced else "no traced path, "
        if measured:
            text += f"out after {measured[0]} cycles {'inverted' if measured[1] else 'true'}"
        else:
            text += "the pattern never comes out"
        good = (traced is not None and measured is not None and measured == (len(traced[0]), traced[1] % 2)
                and held)
        if not held:
            text += f", and it moves while {other} alone runs"
        print(text + (": ok" if good else ": MISS"))
        if not good:
            misses.append(f"chain {chain} does not shift as traced")

    for miss in misses:
        print(f"MISS {miss}")
    total = sum(len(flops) for flops, _ in chains.values())
    print(f"scan shift: {len(chains)} of {CHAINS} chains traced, {total} of {len(scan_flops)} scan flops, "
          f"{cycles} cycles a clock, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
