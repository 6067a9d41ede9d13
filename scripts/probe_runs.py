import json
import os
import re
import shlex
import subprocess

VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)


def design_bench(design_path, models):
    """The bench of a design file, its first clock's period and the sources of a probe build."""
    design = json.load(open(design_path))
    bench = design["bench"]
    return bench, design["clocks"][0]["period_ns"], bench["files"] + design["files"] + models


def run_probed(simulator, build, bench, sources, period, define, name, plusargs, timeout):
    """Runs one bench run built with a probe's define. Returns its log, the log's text or None, and a miss."""
    log = os.path.join(build, f"{name}.log")
    command = shlex.split(simulator) + ["--cache", os.path.join(build, "cache"),
                                        "--timescale", bench.get("timescale", "1ns/1ps"),
                                        f"+define+{define}"] + sources + \
        ["--top", bench["top"], plusargs, f"+period_ns={period}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return log, None, f"{name}: no end within {timeout} s"
    text = open(log).read()
    verdicts = VERDICT.findall(text)
    if result.returncode != 0 or not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        return log, text, f"{name}: the run failed (exit {result.returncode}, see {log})"
    return log, text, None
