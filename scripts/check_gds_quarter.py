#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

from check_floorplan import read_vars


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--vars", required=True, help="numbers written by flow/floorplan.py")
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt, for its boundary layer")
    args = parser.parse_args()

    settings = read_vars(args.vars)
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map
    index = layer_map.logical(db.LayerInfo("BOUNDARY"))
    if index < 0:
        sys.exit("gds quarter: the technology maps no BOUNDARY layer")
    boundary = layer_map.mapping(index)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds quarter: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    um = lambda value: round(float(value) / layout.dbu)
    width, height = um(settings["die_width"]), um(settings["die_height"])
    outline = settings.get("outline", "L")
    failures = 0

    def check(ok, text):
        nonlocal failures
        print(("ok    " if ok else "FAIL  ") + text)
        failures += not ok

    # Shapes count by area inside the region searched, so that a wire that ends on its edge does not.
    def stray_shapes(search, region, stray_label, where):
        for layer in layout.layer_indexes():
            shapes = db.Region(top.begin_shapes_rec_overlapping(layer, search)) & region
            labels = [text for text in db.Texts(top.begin_shapes_rec_overlapping(layer, search)).each()
                      if stray_label(text.position())]
            if not shapes.is_empty() or labels:
                area = shapes.area() * layout.dbu ** 2
                check(False, f"layer {layout.get_info(layer)} has {shapes.count()} shapes ({area:.3f} um2) "
                             f"and {len(labels)} labels {where}, first at "
                             + str((shapes.bbox() if not shapes.is_empty() else labels[0].bbox()).to_dtype(layout.dbu)))

    if outline == "L":
        quarter = db.Box(um(settings["notch_x"]), um(settings["notch_y"]), width, height)
        wanted = db.Region(db.Box(0, 0, width, height)) - db.Region(quarter)
        check(top.bbox() == db.Box(0, 0, width, height),
              f"{top.name} spans {top.dbbox()}, the bounding box {settings['die_width']} x {settings['die_height']}")

        # QUARTER
        stray_shapes(quarter, db.Region(quarter),
                     lambda point: point.x > quarter.left and point.y > quarter.bottom, "in the quarter")
        if not failures:
            check(True, f"nothing on any of {len(layout.layer_indexes())} layers in the quarter above "
                        f"({settings['notch_x']}, {settings['notch_y']})")
    elif outline == "rect":
        rectangle = db.Box(0, 0, width, height)
        wanted = db.Region(rectangle)
        check(top.bbox() == rectangle,
              f"{top.name} spans {top.dbbox()}, the rectangle {settings['die_width']} x {settings['die_height']}")

        # OUTSIDE
        # Only the part of the top's extent beyond the rectangle is searched.
        outside = db.Region(top.bbox()) - wanted
        if not outside.is_empty():
            stray_shapes(outside.bbox(), outside, lambda point: not rectangle.contains(point),
                         "outside the rectangle")
        if not failures:
            check(True, f"nothing on any of {len(layout.layer_indexes())} layers outside the rectangle")
    else:
        check(False, f"no rule for the outline '{outline}' of {args.vars}")
        print(f"{failures} failed")
        return 1

    # BOUNDARY
    found = layout.find_layer(boundary.layer, boundary.datatype)
    drawn = db.Region(top.shapes(found)) if found is not None else db.Region()
    check(not drawn.is_empty() and (drawn ^ wanted).is_empty(),
          f"the boundary on {boundary.layer}/{boundary.datatype} is the {'L' if outline == 'L' else 'rectangle'}"
          + ("" if found is not None else ", but the layer is empty"))

    print(f"{failures} failed" if failures else
          "the layout keeps out of the quarter" if outline == "L" else "the layout keeps inside the rectangle")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
