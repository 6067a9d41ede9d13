#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

top = os.environ["TOP"]
libraries = os.environ["LIB_FILES"].split()
sources = [os.path.abspath(path) for path in os.environ["RTL_FILES"].split()]
netlist = os.path.abspath(os.environ["NETLIST"])
stages = os.path.abspath(os.environ["STAGES_DIR"])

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

# Where the RTL leaves a value open (an x, a read past the end of an array), the netlist may take
# any value there, so such an x is a don't-care. The findings and their lines are printed.
with open(reference + ".found") as handle:
    findings = handle.readlines()
open_values = [line for line in findings if re.match(r"(x|z|undriven|full_case|parallel_case)\b", line)]
golden_x = "dont_care" if open_values else "free"
if open_values:
    print("equiv: the RTL leaves values open, so its x is a don't-care")
    print("".join(open_values + [line for line in findings if line.startswith("warning")]), end="")

# NETLIST
with open(netlist) as handle:
    text = handle.read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\s*,", "", text[:header_end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body = re.sub(r"\boutput\s*\[8:0\]\s*scan_out\s*;", "wire [8:0] scan_out;", text[header_end:])
if "wire [8:0] scan_out;" not in body:
    sys.exit("equiv: no scan_out port in " + netlist)
with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(header + body)
shutil.copytree(stages, os.path.join(inputs, "stages"))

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
    "hints: ['in/stages']",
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
