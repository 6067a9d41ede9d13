#!/usr/bin/env python3
import argparse
import re
import sys


def read_vars(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.*\S)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def microns(value, dbu):
    places = len(str(dbu)) - 1
    return f"{value / dbu:.{places}f}".rstrip("0").rstrip(".")


# A rectangle less the quarter is its part below the quarter and its part to the left of it.
def outside_quarter(box, quarter):
    x0, y0, x1, y1 = box
    if x1 <= quarter[0] or y1 <= quarter[1]:
        return [box]
    pieces = []
    if y0 < quarter[1]:
        pieces.append((x0, y0, x1, quarter[1]))
    if x0 < quarter[0]:
        pieces.append((x0, max(y0, quarter[1]), quarter[0], y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract LEF over the whole bounding box")
    parser.add_argument("--vars", required=True, help="numbers written by flow/floorplan.py")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines()
    settings = read_vars(args.vars)
    units = [re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line) for line in lines]
    units = [match for match in units if match]
    if len(units) != 1:
        sys.exit(f"lef outline: {args.abstract} gives no single DATABASE MICRONS")
    dbu = int(units[0].group(1))
    um = lambda value: round(float(value) * dbu)
    width, height = um(settings["die_width"]), um(settings["die_height"])
    outline = settings.get("outline", "L")
    if outline not in ("L", "rect"):
        sys.exit(f"lef outline: no rule for the outline '{outline}' of {args.vars}")
    quarter = (um(settings["notch_x"]), um(settings["notch_y"]), width, height) if outline == "L" else None

    # REWRITE
    # Obstructions are cut to the L. A pin shape in the quarter is a fault of the layout, never cut. The
    # rectangle keeps the whole box, and any shape outside it is a fault.
    output = []
    macro = None
    section = None
    layer = None
    size = None
    cut = 0
    faults = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "MACRO":
            if macro:
                sys.exit(f"lef outline: {args.abstract} holds more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (um(words[1]), um(words[3]))
        elif keyword == "PIN" and macro:
            section = words[1]
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section:
            match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
            if not match:
                sys.exit(f"lef outline: {args.abstract}:{number}: cannot read '{line.strip()}'")
            box = tuple(um(value) for value in match.groups())
            if outline == "rect":
                if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                    faults.append(f"{section} on {layer} at {line.split('RECT')[1].strip(' ;')}")
                output.append(line)
                continue
            pieces = outside_quarter(box, quarter)
            if section != "OBS":
                if pieces != [box]:
                    faults.append(f"{section} on {layer} at {line.split('RECT')[1].strip(' ;')}")
            else:
                if pieces != [box]:
                    cut += 1
                indent = line[:len(line) - len(line.lstrip())]
                for piece in pieces:
                    output.append(indent + "RECT  " + " ".join(microns(value, dbu) for value in piece) + " ;")
                continue
        elif keyword in ("POLYGON", "PATH", "VIA") and section:
            sys.exit(f"lef outline: {args.abstract}:{number}: no rule for '{keyword}' geometry")
        elif keyword == "END" and section == "OBS" and len(words) == 1 and outline == "rect":
            section = "done"
        elif keyword == "END" and section == "OBS" and len(words) == 1:
            output += ["    LAYER OVERLAP ;", "     POLYGON  " + " ".join(
                microns(x, dbu) + " " + microns(y, dbu) for x, y in
                [(0, 0), (width, 0), (width, quarter[1]), (quarter[0], quarter[1]), (quarter[0], height), (0, height)]) + " ;"]
            section = "done"
        elif keyword == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif keyword == "END" and len(words) == 2 and words[1] == macro and section != "done":
            sys.exit(f"lef outline: {args.abstract} has no OBS section to take the outline")
        output.append(line)

    if size != (width, height):
        sys.exit(f"lef outline: SIZE {size} of {args.abstract} is not the die {width} x {height} of the settings")
    if outline == "L" and (abs(2 * quarter[0] - width) > 1 or abs(2 * quarter[1] - height) > 1):
        sys.exit("lef outline: the notch of the settings is not the top-right quarter")
    if faults and outline == "L":
        sys.exit("lef outline: pin shapes in the quarter:\n  " + "\n  ".join(faults[:20]))
    if faults:
        sys.exit("lef outline: shapes outside the rectangle:\n  " + "\n  ".join(faults[:20]))
    if section != "done":
        sys.exit(f"lef outline: {args.abstract} ends before its OBS section")
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    if outline == "rect":
        print(f"lef outline: {macro} {microns(width, dbu)} x {microns(height, dbu)}, a rectangle, every shape inside "
              f"the box, kept whole, wrote {args.output}")
    else:
        print(f"lef outline: {macro} {microns(width, dbu)} x {microns(height, dbu)}, quarter from "
              f"({microns(quarter[0], dbu)}, {microns(quarter[1], dbu)}) left open, {cut} obstructions cut, wrote {args.output}")


if __name__ == "__main__":
    main()
