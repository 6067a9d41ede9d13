#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
from collections import defaultdict

from report_files import read_text

ENABLE_CELLS = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
REGISTER_CELLS = ENABLE_CELLS | {"$dff", "$sdff", "$adff", "$aldff", "$dffsr"}
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_OUTPUT = "GCLK"
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"
CORE_RESET = "rst"
RING_RESET = "ring_rst"
PROBE_PREFIX = "enable_probe_"
PROBE_LINE = re.compile(r"^ENABLE PROBE (\d+) (\d+) (\d+)\s*$", re.M)
CYCLES_LINE = re.compile(r"^ENABLE PROBE cycles (\d+) (\d+)\s*$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RATE_TOLERANCE = 0.01

# Blackboxes for synthesis of the RTL alone. The simulation takes the models in tb/models.
STUBS = """(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in,
                       output [63:0] rd_out);
endmodule
"""

# ENABLE CONDITIONS
# Read from the RTL, keyed by register. A register left out shows the enable's net when it has a name.
CONDITIONS = {
    "u_buffer.write_data": "word to write (wr_valid)",
    "u_input.in_data": "word at the ports (port_word)",
    "u_input.in_valid": "any cycle but a word that continues a block",
    "u_input.in_bank": "block start at the ports",
    "u_input.position": "block start, or word inside a block",
    "u_config.settle": "settle count above zero",
    "u_config.spacing_eighths": "state CHECK",
    "u_config.shared_eighths": "state CHECK",
    "u_config.depth_quads": "state CHECK",
    "u_config.lead_words": "state CHECK",
    "u_config.tail_words": "state CHECK",
    "u_config.shared_tail_words": "state CHECK",
    "u_config.spacing_ok": "state CHECK",
    "u_config.lead_needed": "state LIMITS",
    "u_config.tail_reach": "state LIMITS",
    "u_config.address_reach": "state LIMITS",
    "u_config.shared_reach": "state LIMITS",
    "u_config.queue_limit": "state LIMITS",
    "u_config.shared_limit": "state LIMITS",
    "u_config.state": "state change",
    "u_config.filling": "last entry of the table fill",
    "u_config.table_bank": "state VERDICT",
    "u_config.index": "states VERDICT and TABLE",
    "u_config.test_phase": "states CHECK and TABLE",
    "u_config.ack": "request seen low, refusal or end of REACH",
    "u_config.cfg_k": "setting applied (apply)",
    "u_config.cfg_start_bank": "bank switch, revert or apply from READY",
    "u_config.bank_busy": "apply, drained slice or first start of the new bank at the output",
    "u_config.defaults": "setting applied (apply)",
    "u_queue.write_ptr": "pilot allocated or entry released, not both",
    "u_queue.block_has_entry": "pilot allocated or block end",
    "u_queue.block_single": "pilot allocated or block end",
    "u_interpolator.seq_bank": "block start taken (take_start)",
    "u_interpolator.seq_first": "block start taken (take_start)",
    "u_interpolator.seq_ptr": "block start, pilot or stale entry dropped",
    "u_interpolator.probe_ptr": "block start, pilot or stale entry dropped",
    "u_interpolator.seq_position": "block start, pilot or word",
    "u_interpolator.seq_pilots": "block start, or pilot below 127",
    "u_ring.request": "update accepted or acknowledge seen",
    "u_ring.refused_local": "update refused",
    "u_ring.shift_reg": "capture or shift",
}


def fail(text):
    sys.exit(f"enable registers: {text}")


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {timeout} s (see {log})")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    return result.returncode


# SYNTHESIS OF THE RTL
def synthesize(design, build, timeout):
    stubs = os.path.join(build, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    registers_json = os.path.join(build, "registers.json")
    enables_json = os.path.join(build, "enables.json")
    script = os.path.join(build, "enables.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv {stubs}\n")
        handle.write("read_slang " + " ".join(design["files"]) + "\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\nflatten\nopt_clean\n")
        handle.write(f"write_json {registers_json}\n")
        handle.write("memory -nomap\nopt_dff\nopt_clean\n")
        handle.write(f"write_json {enables_json}\n")

    env = dict(os.environ, TERM="xterm", TMPDIR="/tmp")
    log = os.path.join(build, "yosys.log")
    if run(["yosys", "-q", "-l", log, "-s", script], os.path.join(build, "yosys.out"), timeout, env) != 0:
        fail(f"yosys failed (see {log})")
    return json.load(open(registers_json)), json.load(open(enables_json))


def top_module(netlist, top):
    if top not in netlist["modules"]:
        fail(f"no module {top} in the synthesized netlist")
    return netlist["modules"][top]


def aliases(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index + offset))
    return names


# Before the enables are folded in, every register is one cell named after its RTL variable, so each
# bit of a folded register is traced back to its variable and bit through the names of its nets.
def register_bits(module):
    names = aliases(module)
    owner = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in REGISTER_CELLS:
            continue
        if not name.startswith("$driver$"):
            fail(f"register cell {name} is not named after its variable")
        variable = name[len("$driver$"):]
        for index, bit in enumerate(cell["connections"]["Q"]):
            for alias in names.get(bit, []):
                owner[alias] = (variable, index)
    return owner


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driven[bit] = (name, cell["type"], port)
    return driven


def port_bit(module, port):
    if port not in module["ports"] or len(module["ports"][port]["bits"]) != 1:
        fail(f"no one-bit port {port}")
    return module["ports"][port]["bits"][0]


def net_bit(module, name):
    if name not in module["netnames"] or len(module["netnames"][name]["bits"]) != 1:
        fail(f"no one-bit net {name} in the synthesized netlist")
    return module["netnames"][name]["bits"][0]


def bit_span(indexes):
    low, high = min(indexes), max(indexes)
    if len(indexes) == high - low + 1:
        return f"[{high}:{low}]" if high != low else f"[{low}]"
    return "[" + ",".join(str(index) for index in sorted(indexes, reverse=True)) + "]"


def enable_name(module, bit):
    if not isinstance(bit, int):
        return None
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name") or bit not in net["bits"]:
            continue
        return name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit) + net.get('offset', 0)}]"
    return None


# REGISTERS WITH A LOAD ENABLE
def find_groups(registers, enables, top):
    before = top_module(registers, top)
    after = top_module(enables, top)
    owner = register_bits(before)
    names = aliases(after)
    driven = drivers(after)
    clocks = {port_bit(after, CORE_CLOCK): CORE_CLOCK, port_bit(after, RING_CLOCK): RING_CLOCK}

    groups = {}
    gated_bits = 0
    for name, cell in after["cells"].items():
        if cell["type"] not in ENABLE_CELLS:
            continue
        clock = cell["connections"]["CLK"][0]
        source = driven.get(clock)
        if source and source[1] == GATE_CELL and source[2] == GATE_OUTPUT:
            gated_bits += len(cell["connections"]["Q"])
            continue
        if clock not in clocks:
            fail(f"register cell {name} has a clock that is neither a port nor a clock gate")
        enable = cell["connections"]["EN"][0]
        if not isinstance(enable, int):
            fail(f"register cell {name} has a constant enable")
        polarity = int(cell["parameters"]["EN_POLARITY"], 2)

        # A synchronous reset that wins over the enable loads the register too, so the probe counts it.
        reset, reset_polarity = None, None
        if cell["type"] == "$sdffe":
            reset = cell["connections"]["SRST"][0]
            reset_polarity = int(cell["parameters"]["SRST_POLARITY"], 2)
            if not isinstance(reset, int):
                fail(f"register cell {name} has a constant synchronous reset")
        for bit in cell["connections"]["Q"]:
            found = {owner[alias] for alias in names.get(bit, []) if alias in owner}
            if len(found) != 1:
                fail(f"bit {bit} of register cell {name} traces to {len(found)} RTL variables")
            variable, index = found.pop()
            key = (variable, enable, polarity, reset, reset_polarity, clocks[clock])
            groups.setdefault(key, {"cells": set(), "bits": []})
            groups[key]["cells"].add(cell["type"])
            groups[key]["bits"].append(index)

    rows = []
    per_variable = defaultdict(int)
    for variable, *_ in groups:
        per_variable[variable] += 1
    for (variable, enable, polarity, reset, reset_polarity, clock), group in \
            sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["bits"]))):
        label = variable if per_variable[variable] == 1 else variable + bit_span(group["bits"])
        rows.append({"name": label, "variable": variable, "bits": len(group["bits"]), "enable": enable,
                     "polarity": polarity, "reset": reset, "reset_polarity": reset_polarity, "clock": clock,
                     "unit": variable.split(".", 1)[0], "enable_net": enable_name(after, enable)})
    if not rows:
        fail("no register with a load enable on an ungated clock")
    return rows, gated_bits


# PROBE BUILD
# The enables get names of their own in the netlist, so the probe can read them through the testbench.
def write_probe(enables, top, rows, build):
    module = top_module(enables, top)
    for number, row in enumerate(rows):
        module["netnames"][f"{PROBE_PREFIX}{number}"] = {"hide_name": 0, "bits": [row["enable"]],
                                                        "attributes": {"keep": "1"}}
        if row["reset"] is not None:
            module["netnames"][f"{PROBE_PREFIX}{number}_reset"] = {"hide_name": 0, "bits": [row["reset"]],
                                                                  "attributes": {"keep": "1"}}
    module["netnames"][f"{PROBE_PREFIX}core_reset"] = {"hide_name": 0, "bits": [net_bit(module, CORE_RESET)],
                                                      "attributes": {"keep": "1"}}
    module["netnames"][f"{PROBE_PREFIX}ring_reset"] = {"hide_name": 0, "bits": [net_bit(module, RING_RESET)],
                                                      "attributes": {"keep": "1"}}
    probed_json = os.path.join(build, "probed.json")
    with open(probed_json, "w") as handle:
        json.dump(enables, handle)

    netlist = os.path.join(build, "probed.v")
    script = os.path.join(build, "probed.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {probed_json}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write(f"write_verilog -noattr -selected {netlist}\n")
    env = dict(os.environ, TERM="xterm", TMPDIR="/tmp")
    log = os.path.join(build, "probed.log")
    if run(["yosys", "-q", "-l", log, "-s", script], os.path.join(build, "probed.out"), 600, env) != 0:
        fail(f"yosys could not write the probed netlist (see {log})")
    text = read_text(netlist, fail)
    for number, row in enumerate(rows):
        wanted = [f"{PROBE_PREFIX}{number}"] + ([f"{PROBE_PREFIX}{number}_reset"] if row["reset"] is not None else [])
        for net in wanted:
            if not re.search(rf"\b{net}\b", text):
                fail(f"enable {row['name']} has no net {net} in the probed netlist")
    return netlist


def write_counter(rows, bench_top, build):
    scope = f"{bench_top}.dut"
    lines = ["module enable_register_probe;", "",
             "  longint core_cycles;", "  longint ring_cycles;",
             f"  longint loads [{len(rows)}];", f"  longint unknown [{len(rows)}];", ""]
    for clock, reset, counter in ((CORE_CLOCK, "core_reset", "core_cycles"), (RING_CLOCK, "ring_reset", "ring_cycles")):
        lines.append(f"  always @(posedge {scope}.{clock}) begin")
        lines.append(f"    if ({scope}.{PROBE_PREFIX}{reset} === 1'b0) begin")
        lines.append(f"      {counter}++;")
        for number, row in enumerate(rows):
            if row["clock"] != clock:
                continue
            net = f"{scope}.{PROBE_PREFIX}{number}"
            load = f"{net} === 1'b{row['polarity']}"
            hold = f"{net} === 1'b{1 - row['polarity']}"
            if row["reset"] is not None:
                load = f"{load} || {net}_reset === 1'b{row['reset_polarity']}"
                hold = f"{hold} && {net}_reset === 1'b{1 - row['reset_polarity']}"
            lines.append(f"      if ({load}) loads[{number}]++;")
            lines.append(f"      else if (!({hold})) unknown[{number}]++;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    lines.append('    $display("ENABLE PROBE cycles %0d %0d", core_cycles, ring_cycles);')
    lines.append(f"    for (int number = 0; number < {len(rows)}; number++)")
    lines.append('      $display("ENABLE PROBE %0d %0d %0d", number, loads[number], unknown[number]);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = os.path.join(build, "enable_register_probe.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# WORKLOAD RUN
def simulate(design, simulator, models, netlist, counter, test, build, timeout):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    plusargs = f"+test={test}"
    if plusargs not in bench["plusargs"]:
        fail(f"the bench has no run {plusargs}")
    sources = bench["files"] + [netlist] + models + [counter]
    command = shlex.split(simulator) + ["--cache", os.path.join(build, "cache"),
                                       "--timescale", bench.get("timescale", "1ns/1ps")] + sources + \
        ["--top", bench["top"], "--top", "enable_register_probe", plusargs, f"+period_ns={period}"]
    log = os.path.join(build, f"{test}.log")
    code = run(command, log, timeout)
    text = read_text(log, fail)
    verdicts = VERDICT.findall(text)
    if code != 0 or not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        fail(f"the probed {test} run failed (exit {code}, see {log})")
    cycles = CYCLES_LINE.findall(text)
    if len(cycles) != 1:
        fail(f"the probed {test} run printed no cycle count (see {log})")
    counts = {}
    for number, loads, unknown in PROBE_LINE.findall(text):
        counts[int(number)] = (int(loads), int(unknown))
    return {CORE_CLOCK: int(cycles[0][0]), RING_CLOCK: int(cycles[0][1])}, counts, log


# SIGN-OFF POWER FIGURES
# The file ends with the Tcl that applies the figures, which is skipped.
def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, fail).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed figures")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_instances(path):
    text = read_text(path, fail)
    reader = csv.reader(text.splitlines(), delimiter="\t")
    header = next(reader, None)
    if header != TSV_HEADER:
        fail(f"{path} does not begin with the header {' '.join(TSV_HEADER)}")
    rows = []
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(TSV_HEADER):
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
        except ValueError:
            fail(f"{path}:{number}: unparsed figures")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def mean(values):
    return sum(values) / len(values)


# A flop whose QN never toggles spends its internal power on the clock pin alone. The flops and gates
# are split by clock through the density of their CLK pin.
def power_figures(instances, activity):
    figures = {}
    for clock in (CORE_CLOCK, RING_CLOCK):
        if clock not in activity:
            fail(f"no activity for the clock port {clock}")
        rate = activity[clock][0]

        def on_clock(instance):
            pin = activity.get(f"{instance}.CLK")
            return pin is not None and abs(pin[0] - rate) <= RATE_TOLERANCE * rate

        flops = [internal for instance, cell, internal, _, _, _ in instances
                 if cell.startswith("SDFHx1_") and on_clock(instance)
                 and activity.get(f"{instance}.QN", (None,))[0] == 0.0]
        gates = [(internal, leakage, total) for instance, cell, internal, _, leakage, total in instances
                 if cell.startswith("ICG") and on_clock(instance)]
        if not flops:
            fail(f"no SDFHx1 flop on {clock} with a static QN in the instance table")
        if not gates:
            fail(f"no clock gate on {clock} in the instance table")
        figures[clock] = {"flop_w": mean(flops), "flops": len(flops),
                          "gate_w": mean([internal + leakage for internal, leakage, _ in gates]),
                          "gate_total_w": mean([total for _, _, total in gates]), "gates": len(gates)}
    return figures


# REPORT
def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def condition(row):
    if row["variable"] in CONDITIONS:
        return CONDITIONS[row["variable"]]
    if row["enable_net"]:
        return ("" if row["polarity"] else "not ") + row["enable_net"]
    return "-"


def wrap(text):
    return textwrap.fill(text, 100)


def report(rows, cycles, figures, gated_bits, unknown, test, output, seconds, sources):
    ranked = sorted(rows, key=lambda row: row["saving_w"], reverse=True)
    headers = ["register", "bits", "unit", "clock", "load enable", "load rate", "saving (uW)"]
    lines_of = [[row["name"], row["bits"], row["unit"], row["clock"], condition(row),
                 f"{100 * row['rate']:.2f}%", f"{1e6 * row['saving_w']:.2f}"] for row in ranked]
    bits = sum(row["bits"] for row in rows)
    total = sum(row["saving_w"] for row in rows)
    gain = sum(row["saving_w"] for row in rows if row["saving_w"] > 0)
    worth = sum(1 for row in rows if row["saving_w"] > 0)

    # groups that load on the same condition can share one gate
    shared = {}
    for row in rows:
        key = (row["enable"], row["polarity"], row["reset"], row["reset_polarity"], row["clock"])
        shared[key] = figures[row["clock"]]["gate_w"]
    pooled = sum(row["saving_w"] + figures[row["clock"]]["gate_w"] for row in rows) - sum(shared.values())

    text = ["Registers with a load enable", "============================", "",
            wrap(f"Synthesis of the RTL keeps {bits} register bits in {len(rows)} groups that hold their value "
                 f"through a multiplexer on an ungated clock. A further {gated_bits} bits with a load enable are "
                 "already clocked through the clock gate wrapper and are not listed. A group is one RTL variable, "
                 "or part of one, that shares a single enable."), "",
            wrap(f"The load rate is the share of rising clock edges on which the register loads, counted over the "
                 f"whole {test} run outside reset ({cycles[CORE_CLOCK]} cycles of {CORE_CLOCK} and "
                 f"{cycles[RING_CLOCK]} of {RING_CLOCK}). An edge loads when the enable is asserted or a "
                 "synchronous reset that overrides it is. The saving at TT assumes one wrapper per group and is "
                 "the group's bits times the clock-pin power of a flop times the share of edges without a load, "
                 "less the wrapper's own power."), ""]
    if unknown:
        text += [wrap("The enables of these groups were unknown (x) on some edges, which are counted as loads: "
                      + ", ".join(unknown) + "."), ""]
    text += ["Power figures", "-------------", ""]
    text += table(["clock", "flop clock pin (uW)", "flops averaged", "gate (uW)", "gate total (uW)", "gates averaged"],
                  [[clock, f"{1e6 * figures[clock]['flop_w']:.4f}", figures[clock]["flops"],
                    f"{1e6 * figures[clock]['gate_w']:.4f}", f"{1e6 * figures[clock]['gate_total_w']:.4f}",
                    figures[clock]["gates"]] for clock in (CORE_CLOCK, RING_CLOCK)])
    text += ["",
             wrap("The flop figure is the mean internal power of the SDFHx1 flops on that clock whose QN has zero "
                  "toggle density. The gate figure is the mean internal and leakage power of the clock gates on "
                  "that clock. Their switching power is left out because the gated net takes the place of a branch "
                  f"of the clock tree. The figures come from {sources[0]} and {sources[1]}."), "",
             "Totals", "------", ""]
    text += table(["figure", "value"],
                  [["groups", len(rows)], ["bits", bits],
                   ["saving, one gate per group (uW)", f"{1e6 * total:.1f}"],
                   ["saving, groups with a gain alone (uW)", f"{1e6 * gain:.1f}"],
                   ["groups with a gain", worth],
                   ["distinct load conditions", len(shared)],
                   ["saving, one gate per load condition (uW)", f"{1e6 * pooled:.1f}"],
                   ["run time (s)", f"{seconds:.0f}"]])
    text += ["", "Largest savings", "---------------", ""]
    text += table(headers, lines_of[:10])
    text += ["", "Every group", "-----------", ""]
    text += table(headers, lines_of)
    text.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    return ranked, total, gain, pooled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources, --top and plusargs are added")
    parser.add_argument("--models", nargs="+", default=["tb/models/icg_asap7.sv", "tb/models/fakeram_256x64.sv"])
    parser.add_argument("--test", default="workload")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    started = time.time()
    if not args.simulator:
        fail("no simulator command (set SIM or give --simulator)")
    design = json.load(open(args.design))
    os.makedirs(args.build, exist_ok=True)

    # power figures first, so a missing table stops the run before the simulation
    figures = power_figures(read_instances(args.instances), read_activity(args.activity))

    registers, enables = synthesize(design, args.build, args.timeout)
    rows, gated_bits = find_groups(registers, enables, design["top"])
    netlist = write_probe(enables, design["top"], rows, args.build)
    counter = write_counter(rows, design["bench"]["top"], args.build)
    cycles, counts, log = simulate(design, args.simulator, args.models, netlist, counter, args.test, args.build,
                                   args.timeout)

    # LOAD RATES
    missing = [row["name"] for number, row in enumerate(rows) if number not in counts]
    if missing:
        fail(f"{len(missing)} enables not seen in the simulation, first {missing[0]} (see {log})")
    for clock in (CORE_CLOCK, RING_CLOCK):
        if cycles[clock] == 0 and any(row["clock"] == clock for row in rows):
            fail(f"no {clock} cycle outside reset in the {args.test} run")
    unknown = []
    for number, row in enumerate(rows):
        loads, undefined = counts[number]
        if undefined:
            unknown.append(f"{row['name']} ({undefined} cycles)")
        # an unknown enable is counted as a load, which keeps the saving low rather than high
        row["rate"] = (loads + undefined) / cycles[row["clock"]]
        power = figures[row["clock"]]
        row["saving_w"] = row["bits"] * power["flop_w"] * (1 - row["rate"]) - power["gate_w"]

    seconds = time.time() - started
    ranked, total, gain, pooled = report(rows, cycles, figures, gated_bits, unknown, args.test, args.output,
                                         seconds, (args.instances, args.activity))
    print(f"{'register':44s} {'bits':>5s} {'clock':8s} {'rate':>8s} {'saving uW':>10s}")
    for row in ranked:
        print(f"{row['name']:44s} {row['bits']:5d} {row['clock']:8s} {100 * row['rate']:7.2f}% "
              f"{1e6 * row['saving_w']:10.2f}")
    for name in unknown:
        print(f"UNKNOWN enable {name}, counted as loads")
    print(f"enable registers: {len(rows)} groups, {sum(row['bits'] for row in rows)} bits, saving "
          f"{1e6 * total:.1f} uW with a gate per group, {1e6 * gain:.1f} uW with the gainful ones, "
          f"{1e6 * pooled:.1f} uW with a gate per load condition, "
          f"{seconds:.0f} s, report {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
