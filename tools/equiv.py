#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

from findings import open_values as find_open_values, strict_refusals

top = os.environ["TOP"]
libraries = os.environ["LIB_FILES"].split()
sources = [os.path.abspath(path) for path in os.environ["RTL_FILES"].split()]
netlist = os.path.abspath(os.environ["NETLIST"])
stages = [os.path.abspath(path) for path in os.environ["STAGES_DIR"].split()]

# WORKING FOLDER
# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved folder
# with everything it reads one level down.
work = os.path.realpath(os.environ["EQUIV_DIR"])
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
# The RTL ties scan_out low while the layout stitches the chains onto it, so the port is compared
# on neither side.
reference = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", top, "-G", "TEST_PHASES=" + os.environ["TEST_PHASES"],
           "--remove-port", "scan_out", "--findings", reference + ".found",
           "--threads", os.environ["THREADS"], "-o", reference]
for library in libraries:
    command += ["--lib", library]
if subprocess.run(command + sources).returncode != 0:
    sys.exit("equiv: the reference was not written")

# The reference's x stays free: the netlist must agree whatever an x holds, so a reachable x fails
# the proof. The run stops before eqcheck if the RTL reads past the end of an array, reads a signal
# inside a function, or has z, undriven nets or case pragmas. Findings of the kind "x Const" are
# printed and left to the proof: in this RTL they are the x defaults that the reference gives if-else
# chains whose registers otherwise hold.
with open(reference + ".found") as handle:
    findings = handle.readlines()
open_values = find_open_values(findings)
refused = strict_refusals(findings)
if refused:
    print("".join(refused), end="")
    sys.exit(f"equiv: the RTL leaves {len(refused)} values open, which a proof with free x refuses")
golden_x = "free"
print("equiv: the reference's x is free")
print("".join(open_values), end="")

# NETLIST
with open(netlist) as handle:
    text = handle.read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\s*,", "", text[:header_end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body = re.sub(r"\boutput\s*\[8:0\]\s*scan_out\s*;", "wire [8:0] scan_out;", text[header_end:])
if "wire [8:0] scan_out;" not in body:
    sys.exit("equiv: no scan_out port in " + netlist)

# REGISTER COPIES
# eqcheck finds no relation between the registers of a netlist whose refine-path registers have
# copies (X_clone1 beside X): the released final netlist ended with no answer after 30 min, and the
# netlist after cloning, with its copies merged, was proved in 47 s. Each copy that reaches its
# register's clock, data and scan enable through buffers and inverter pairs alone is merged into it,
# and its loads read the register's output. Any other copy stops the run.
cells = {}
for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", body, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    cells[match.group(2).strip()] = (match.group(1), pins, match.group(0))
drivers = {}
for name, (master, pins, _) in cells.items():
    for pin in ("Y", "QN", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = name


def source(net):
    inverted = False
    while net in drivers and re.match(r"(BUF|HB|INV|CKINV)", cells[drivers[net]][0]):
        inverted ^= "INV" in cells[drivers[net]][0]
        net = cells[drivers[net]][1]["A"]
    return net, inverted


renames = {}
for name, (master, pins, instance) in cells.items():
    register = re.sub(r"_clone\d+$", "", name)
    if register == name or not master.startswith("SDFH"):
        continue
    original = cells.get(register)
    if original is None or any(source(pins[pin]) != source(original[1][pin]) for pin in ("CLK", "D", "SE")):
        sys.exit(f"equiv: the copy {name} does not share its register's clock, data and scan enable")
    renames[pins["QN"]] = original[1]["QN"]
    body = body.replace(instance, "\n")
if renames:
    body = re.sub(r"\.(\w+)\(\s*([^()]*?)\s*\)",
                  lambda match: f".{match.group(1)}({renames.get(match.group(2), match.group(2))} )", body)
    print(f"equiv: {len(renames)} register copies merged into their registers")
with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(header + body)

# HINTS
# An ECO's netlist holds cones of two syntheses, so both syntheses' stages can be given.
hints = []
for index, path in enumerate(stages):
    hints.append("in/stages" + (str(index + 1) if index else ""))
    shutil.copytree(path, os.path.join(work, hints[-1]))

# JOB
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: {top}",
    f"verilog_design2_top: {top}",
    "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
    "mode: replace",
    "golden_x: " + golden_x,
    "coarse_cells: true",
    "clock: ['clk', 'ring_clk']",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "reset: {rst_n: 0, ring_rst_n: 0}",
    "reset_cycles: 8",
    "settle_on: each_clock",
    "unset_registers: chosen_after_reset",
    "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
    "budget_wall_s: 1800",
    "threads: " + os.environ["THREADS"],
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")

# Only 0 is a proof. 2 (no answer) can hide a real difference.
result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
print(f"equiv: eqcheck exit {result.returncode}")
sys.exit(result.returncode)
