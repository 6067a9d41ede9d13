import os
import re
import subprocess

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[\w$]+)\s*\(([^;]*)\)\s*;", re.M)
KEYWORDS = {"module", "assign", "input", "output", "inout", "wire", "reg"}
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)


def module_ports(text):
    """Port directions of every module in a Verilog text, as {module: {port: direction}}."""
    modules = {}
    for match in MODULE.finditer(text):
        ports = {}
        for direction, name in PORT.findall(match.group(2)):
            ports.setdefault(name, direction)
        modules[match.group(1)] = ports
    return modules


def write_kit_models(liberty, models, output, log):
    """Verilog models of the kit's cells from their Liberty functions, without the cells that a
    hand-written model in models replaces (the clock gate and the SRAM)."""
    replaced = set()
    for path in models:
        replaced.update(module_ports(open(path).read()))
    commands = [f"read_liberty -ignore_miss_func -ignore_buses -nooverwrite {path}" for path in liberty]
    if replaced:
        commands.append("delete " + " ".join(sorted(replaced)))
    commands.append(f"write_verilog -noattr {output}")
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=600, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not os.path.exists(output):
        raise RuntimeError(f"yosys could not write the cell models (see {log})")
    return module_ports(open(output).read())


def write_stubs(netlist, known, output):
    """Empty modules for the physical cells of a netlist (taps, fill), which have no pins in it. A
    cell with pins and no model is an error."""
    text = open(netlist).read()
    connected = {}
    for master, pins in INSTANCE.findall(text):
        if master not in KEYWORDS:
            connected[master] = connected.get(master, False) or bool(pins.strip())
    missing = sorted(master for master, pins in connected.items() if master not in known and pins)
    if missing:
        raise RuntimeError(f"no model for {', '.join(missing[:5])}")
    stubs = sorted(master for master in connected if master not in known)
    with open(output, "w") as handle:
        for master in stubs:
            handle.write(f"module {master}();\nendmodule\n")
    return stubs
