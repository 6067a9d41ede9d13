#!/usr/bin/env python3
import argparse
import sys

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with the supply pins moved to the end of PINS.")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("PINS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END PINS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"supply pins: {args.source} has no single PINS section")

    entries = []
    for line in lines[starts[0] + 1:ends[0]]:
        if line.startswith("    - "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            sys.exit(f"supply pins: cannot read '{line}'")
    supplies = [entry for entry in entries if entry[0].split()[1] in SUPPLIES]
    if len(supplies) != len(SUPPLIES):
        sys.exit(f"supply pins: {args.source} has {len(supplies)} supply pins, not {len(SUPPLIES)}")
    signals = [entry for entry in entries if entry not in supplies]

    body = [line for entry in signals + supplies for line in entry]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines[:starts[0] + 1] + body + lines[ends[0]:]))
    print(f"supply pins: {len(signals)} signal pins, then {', '.join(SUPPLIES)}")


if __name__ == "__main__":
    main()
