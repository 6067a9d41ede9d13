# Reads the findings file that the reference writer gives beside a reference, for the
# equivalence job (tools/equiv.py).
import re


def open_values(findings):
    """Findings of values that the RTL leaves open: x, z, undriven nets and case pragmas."""
    return [line for line in findings if re.match(r"(x|z|undriven|full_case|parallel_case)\b", line)]


def past_end(findings):
    """Reads that can pass the end of an array (SV-276)."""
    return [line for line in findings if line.startswith("warning") and "can pass the end" in line]


def strict_refusals(findings):
    """What a strict run refuses: every open value but the if-else defaults ("x Const"), every read
    past an end and every signal read inside a function (SV-222, kind "timing")."""
    refused = [line for line in open_values(findings) if not line.startswith("x Const")]
    return refused + past_end(findings) + [line for line in findings if line.startswith("timing")]
