#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "scripts/buffer_pair_tb.sv"
BENCH_TOP = "buffer_pair_tb"
RELEASED = ["rtl/cpr_symbol_buffer.sv", "rtl/cpr_sram.sv", "tb/models/fakeram_256x64.sv"]
DERIVATIVE = "rtl_2x128/cpr_symbol_buffer.sv"
DERIVATIVE_REST = ["rtl_2x128/cpr_sram_row.sv", "tb_2x128/models/fakeram_256x128.sv"]
RENAMED = "cpr_symbol_buffer_2x128"
FAULTS = "tests/cases/buffer_faults"

MODULE = re.compile(r"^module\s+cpr_symbol_buffer\b", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.M)
COUNTS = re.compile(r"^BENCH counts: .*$", re.M)


def run(args, name, derivative_text):
    """Build and run the bench with one version of the derivative, and give back its verdict."""
    folder = Path(args.build) / name
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / f"{RENAMED}.sv"
    copy.write_text(derivative_text)
    sources = [str(ROOT / BENCH)] + [str(ROOT / path) for path in RELEASED] + \
        [str(copy)] + [str(ROOT / path) for path in DERIVATIVE_REST]
    command = shlex.split(args.simulator) + ["--cache", str(folder / "cache"), "--timescale", "1ns/1ps"] + \
        sources + ["--top", BENCH_TOP]
    log = folder / "run.log"

    # The simulator runs in a process group of its own, so that a run past its time is ended with
    # every process that it started.
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                returncode = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return "timeout", f"no end within {args.timeout} s", "", time.monotonic() - start
    except OSError as error:
        return "no start", str(error), "", time.monotonic() - start
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    lines = [match.group(0) for match in VERDICT.finditer(text)]
    counts = COUNTS.search(text)
    if len(verdicts) != 1:
        return "no verdict", f"{len(verdicts)} verdict lines, exit {returncode} (see {log})", "", seconds
    if verdicts[0] == "PASS" and (returncode != 0 or not counts):
        return "no verdict", f"PASS printed with exit {returncode} and no counts line (see {log})", "", seconds
    return verdicts[0], lines[0], counts.group(0) if counts else "", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="the simulator's command, to which sources, --top and --cache are added")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each run")
    args = parser.parse_args()

    if not args.simulator:
        sys.exit("buffer pair: no simulator command (set SIM or give --simulator)")
    os.makedirs(args.build, exist_ok=True)

    # RENAMED DERIVATIVE
    # Both buffers are called cpr_symbol_buffer, so the derivative is compiled from a copy under
    # another name.
    original = (ROOT / DERIVATIVE).read_text()
    clean, renamed = MODULE.subn(f"module {RENAMED}", original)
    if renamed != 1:
        sys.exit(f"buffer pair: expected one module cpr_symbol_buffer in {DERIVATIVE}, found {renamed}")

    # RUNS
    # The clean copy must pass, and every planted fault must fail with the bench's own verdict.
    cases = [("clean", "PASS", "the derivative as it stands", clean)]
    for fault in sorted((ROOT / FAULTS).glob("*.sed")):
        title = fault.read_text().splitlines()[0].lstrip("#").strip()
        result = subprocess.run(["sed", "-f", str(fault)], input=clean, capture_output=True, text=True)
        if result.returncode != 0 or result.stdout == clean:
            cases.append((fault.stem, "FAIL", title, None))
        else:
            cases.append((fault.stem, "FAIL", title, result.stdout))

    misses = []
    rows = []
    for name, expected, title, text in cases:
        if text is None:
            rows.append((name, expected, "not applied", 0.0, "the script leaves the derivative unchanged"))
            misses.append(f"{name}: the fault script did not change the derivative")
            continue
        verdict, line, counts, seconds = run(args, name, text)
        rows.append((name, expected, verdict, seconds, line))
        if name == "clean" and counts:
            print(counts)
        if verdict != expected:
            misses.append(f"{name} ({title}): expected {expected}, got {verdict}: {line}")

    # REPORT
    print(f"{'run':24s} {'expected':9s} {'result':12s} {'seconds':>7s}")
    for name, expected, verdict, seconds, line in rows:
        print(f"{name:24s} {expected:9s} {verdict:12s} {seconds:7.1f}")
    for name, expected, verdict, seconds, line in rows:
        print(f"{name}: {line}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"buffer pair: {len(rows)} runs, {len(rows) - 1} faults, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
