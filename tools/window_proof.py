#!/usr/bin/env python3
# Proves that the patched window acts as the released one from reset: the released RTL, with its
# open values free, against a synthesis of the patched RTL (mode reset), and that synthesis against
# the patched RTL itself (mode replace). Only exit 0 of both proofs passes.
import os
import shutil
import subprocess
import sys

from findings import open_values, past_end, strict_refusals

TOP = "cpr_window"
libraries = os.environ["LIB_FILES"].split()
released = [os.path.abspath(path) for path in os.environ["RELEASED_FILES"].split()]
patched = [os.path.abspath(path) for path in os.environ["PATCHED_FILES"].split()]
threads = os.environ["THREADS"]
parameter = "TEST_PHASES=" + os.environ["TEST_PHASES"]
library_flags = [word for library in libraries for word in ("--lib", library)]

# WORKING FOLDER
# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved folder
# with everything it reads one level down.
work = os.path.realpath(os.environ["PROOF_DIR"])
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)


def run(command, log):
    with open(os.path.join(work, log), "w") as handle:
        return subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT).returncode


# REFERENCES
for name, sources in (("released", released), ("patched", patched)):
    command = ["gatesyn", "ref", "--top", TOP, "-G", parameter, "--threads", threads,
               "--findings", f"in/{name}.v.found", "-o", f"in/{name}.v"] + library_flags + sources
    if run(command, f"ref_{name}.log") != 0:
        sys.exit(f"window proof: the {name} reference was not written (see ref_{name}.log)")

# OPEN VALUES
# The released RTL's reads past the ends are the reason for the patch and stay free in the proof.
# The patched RTL must leave none: no x but the if-else defaults ("x Const"), no z, no undriven net,
# no read past an end and no signal read inside a function.
with open(os.path.join(inputs, "released.v.found")) as handle:
    findings = handle.readlines()
released_open = open_values(findings) + past_end(findings)
with open(os.path.join(inputs, "patched.v.found")) as handle:
    patched_open = strict_refusals(handle.readlines())
print(f"window proof: the released RTL leaves {len(released_open)} values open, free in the proof")
print("".join(released_open), end="")
if patched_open:
    print("".join(patched_open), end="")
    sys.exit(f"window proof: the patched RTL leaves {len(patched_open)} values open")

# NETLIST
# A synthesis of the patched window alone; its stages are the proofs' hints.
command = ["gatesyn", "--top", TOP, "-G", parameter, "--same-polarity", "--threads", threads,
           "--stages", "st", "-o", "in/net.v"] + library_flags + patched
if run(command, "synth.log") != 0:
    sys.exit("window proof: the patched window was not synthesized (see synth.log)")

# JOBS
# Both keep the reference's x free and take the default for registers that no reset sets. scan_en
# is not held: in the window it only opens the clock gate.
quoted = ", ".join(f"'{library}'" for library in libraries)
jobs = {
    "patched": ["mode: replace"],
    "released": ["mode: reset", "reset: {rst: 1}", "reset_cycles: 2"],
}
status = 0
for name, lines in jobs.items():
    job = [
        "input_paths:",
        f"  - ['in/{name}.v', 'in/{name}.v.boxes']",
        f"  - ['in/net.v', 'in/{name}.v.boxes']",
        f"verilog_design1_top: {TOP}",
        f"verilog_design2_top: {TOP}",
        f"liberty_files: [{quoted}]",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['st']",
        "budget_wall_s: 900",
        f"threads: {threads}",
        f"report_json: report_{name}.json",
        f"log_file: eqcheck_{name}.log",
    ] + lines
    with open(os.path.join(work, f"job_{name}.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    # Only 0 is a proof. 2 (no answer) can hide a real difference.
    result = run(["eqcheck", "--config", f"job_{name}.yaml"], f"out_{name}.txt")
    with open(os.path.join(work, f"out_{name}.txt")) as handle:
        output = handle.readlines()
    verdicts = [line.split("Verdict: ", 1)[1].strip() for line in output if "Verdict: " in line]
    differences = [line.split("Found difference", 1)[1].strip(" :\n") for line in output if "Found difference" in line]
    print(f"window proof: {name} RTL against the patched netlist: exit {result}: "
          + (verdicts[-1] if verdicts else "no verdict"))
    # A difference that rests on an x of the reference ends as no answer (exit 2, "golden-x"); it is
    # still a difference, and a reachable read past the end in the released RTL ends so.
    for difference in differences:
        print(f"window proof: {name} RTL against the patched netlist: difference found: {difference}")
    status = status or result
sys.exit(status)
