#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# CASES
# moved_cell shifts a spare flop by one site (54 nm), which no metal-only ECO may do. m3_wire adds a
# vertical M3 wire of 1 um on its own, as a re-cut would. strap shifts the VDD strap on M5 at
# x = 152.772 um by 0.108 um, as strap.sed does in the DEF.
SITE_UM = 0.054
NAME_PROPERTY = 1
CASES = {
    "moved_cell": {"instance": "spare_c00_r00_flop", "dx_um": SITE_UM},
    "m3_wire": {"layer": (30, 0), "x_um": 10.026, "y_um": (20.0, 21.0), "width_um": 0.018},
    "strap": {"layer": (50, 0), "net": "VDD", "x_um": 152.772, "dx_um": 0.108},
}


def units(layout, value_um):
    return round(value_um / layout.dbu)


def move_instance(layout, top, instance, dx_um):
    found = [placed for placed in top.each_inst() if placed.property(NAME_PROPERTY) == instance]
    if len(found) != 1:
        sys.exit(f"edit gds: {len(found)} instances named {instance}")
    found[0].transform(db.Trans(units(layout, dx_um), 0))
    return f"moved {instance} ({found[0].cell.name}) by {dx_um} um"


def add_wire(layout, top, layer, x_um, y_um, width_um):
    x, half = units(layout, x_um), units(layout, width_um / 2)
    box = db.Box(x - half, units(layout, y_um[0]), x + half, units(layout, y_um[1]))
    top.shapes(layout.layer(*layer)).insert(box)
    return f"added {box.to_dtype(layout.dbu)} on {layer[0]}/{layer[1]}"


def move_strap(layout, top, layer, net, x_um, dx_um):
    shapes = top.shapes(layout.layer(*layer))
    found = [shape for shape in shapes.each()
             if shape.property(NAME_PROPERTY) == net and shape.bbox().center().x == units(layout, x_um)]
    if len(found) != 1:
        sys.exit(f"edit gds: {len(found)} {net} shapes on {layer[0]}/{layer[1]} at x = {x_um} um")
    found[0].transform(db.Trans(units(layout, dx_um), 0))
    return f"moved the {net} strap on {layer[0]}/{layer[1]} at x = {x_um} um by {dx_um} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    case = CASES[args.case]
    if "instance" in case:
        done = move_instance(layout, top, **case)
    elif "net" in case:
        done = move_strap(layout, top, **case)
    else:
        done = add_wire(layout, top, **case)
    layout.write(args.output)
    print(f"edit gds: {args.case}: {done}, wrote {args.output}")


if __name__ == "__main__":
    main()
