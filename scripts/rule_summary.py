#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict

TYPE_LINE = re.compile(r"^violation type: (.+)$")
SOURCE_LINE = re.compile(r"^\tsrcs:(.*)$")
BOX_LINE = re.compile(
    r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
CLOSING_LINE = re.compile(r"^# rule check of (.+): (\d+) violations$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ReportError(f"{path} is empty")

    closing = CLOSING_LINE.match(lines[-1])
    if not closing:
        raise ReportError(f"{path} lacks its closing count line, the check did not finish")
    source, expected = closing.group(1), int(closing.group(2))

    violations = []
    index = 0
    body = lines[:-1]
    while index < len(body):
        number = index + 1
        kind = TYPE_LINE.match(body[index])
        if not kind:
            raise ReportError(f"{path}:{number}: unparsed line '{body[index]}'")
        if index + 2 >= len(body):
            raise ReportError(f"{path}:{number}: violation cut short")
        sources = SOURCE_LINE.match(body[index + 1])
        box = BOX_LINE.match(body[index + 2])
        if not sources:
            raise ReportError(f"{path}:{number + 1}: unparsed line '{body[index + 1]}'")
        if not box:
            raise ReportError(f"{path}:{number + 2}: unparsed line '{body[index + 2]}'")
        violations.append({
            "rule": kind.group(1).strip(),
            "sources": sources.group(1).split(),
            "box": tuple(float(box.group(field)) for field in range(1, 5)),
            "layer": box.group(5),
        })
        index += 3

    if len(violations) != expected:
        raise ReportError(f"{path} lists {len(violations)} violations, the router counted {expected}")
    return source, violations


def summarize(source, raw_path, violations, locations):
    classes = OrderedDict()
    for violation in sorted(violations, key=lambda item: (item["rule"], item["layer"])):
        classes.setdefault((violation["rule"], violation["layer"]), []).append(violation)

    lines = [f"rule check of {source}", f"raw report {raw_path}", ""]
    if classes:
        width = max(len(rule) for rule, layer in classes) + 2
        lines.append(f"{'rule':<{width}}{'layer':<8}{'count':>6}")
        for (rule, layer), members in classes.items():
            lines.append(f"{rule:<{width}}{layer:<8}{len(members):>6}")
        lines.append("")
        lines.append(f"locations, up to {locations} a class (um)")
        for (rule, layer), members in classes.items():
            lines.append(f"{rule} on {layer}:")
            for violation in members[:locations]:
                x1, y1, x2, y2 = violation["box"]
                sources = " ".join(violation["sources"]) or "no source named"
                lines.append(f"  ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})  {sources}")
        lines.append("")
        lines.append(f"FAIL  {len(violations)} violations in {len(classes)} classes")
    else:
        lines.append("PASS  0 violations")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Summarize the router's rule check by rule and layer.")
    parser.add_argument("--raw", required=True, help="report of the rule check with its closing count line")
    parser.add_argument("--output", required=True, help="summary to write")
    parser.add_argument("--locations", type=int, default=5, help="locations listed for each class")
    arguments = parser.parse_args()

    try:
        source, violations = read_report(arguments.raw)
    except ReportError as error:
        text = f"ERROR rule check: {error}\n"
        with open(arguments.output, "w") as handle:
            handle.write(text)
        sys.stdout.write(text)
        return 2

    text = summarize(source, arguments.raw, violations, arguments.locations)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
