#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def mapped_layer(layout, layer_map, name):
    index = layer_map.logical(db.LayerInfo(name))
    if index < 0:
        sys.exit(f"gds: the technology maps no layer {name}")
    target = layer_map.mapping(index)
    found = layout.find_layer(target.layer, target.datatype)
    return layout.layer(target.layer, target.datatype) if found is None else found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout, such as fakeram")
    parser.add_argument("--outline", choices=["L", "rect"], default="L")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # READ DEF
    # The layer map and the reader settings come from the platform. LEF paths are given whole, since
    # the technology file counts relative paths from the DEF's folder.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    # The placement blockage is a mark of the flow over the notch, not layout, so it is not streamed.
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Every master that the DEF placed is emptied and then filled from the cell libraries, so that
    # each standard cell stays an instance with its own drawn layout. Vias are the router's and stay.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
            masters.add(cell.name)
    for path in args.gds:
        layout.read(path)

    # HAND-OFF LAYOUT
    # Only the design's own tree is kept, which drops the unused cells of the libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.name in masters and cell.is_empty() and cell.name not in args.black_box)
    if empty:
        sys.exit("gds: no layout for " + " ".join(empty[:20]))
    boxes = sorted(name for name in masters if name in args.black_box)

    # OUTLINE
    # In the L the top-right quarter of the die belongs to the neighbouring slice. The reader draws the
    # die as a rectangle, which is redrawn as the L, and the outline goes on the kit's boundary layer too.
    config = options.lefdef_config
    die_layer = mapped_layer(result, config.layer_map, config.cell_outline_layer)
    boundary_layer = mapped_layer(result, config.layer_map, "BOUNDARY")
    hand_off = result.top_cell()
    die = hand_off.shapes(die_layer)
    shapes = list(die.each())
    if len(shapes) != 1 or not shapes[0].is_box():
        sys.exit("gds: the die area is not one rectangle")
    box = shapes[0].box
    outline = db.Region(box)
    if args.outline == "L":
        quarter = db.Box(box.center(), box.p2)
        outline -= db.Region(quarter)
        die.clear()
        die.insert(outline)
    hand_off.shapes(boundary_layer).insert(outline)

    # NOTCH
    # Nothing else of the block may reach into the quarter.
    if args.outline == "L":
        found = []
        for index in result.layer_indexes():
            inside = db.Region(hand_off.begin_shapes_rec_overlapping(index, quarter)) & db.Region(quarter)
            labels = [text for text in db.Texts(hand_off.begin_shapes_rec_overlapping(index, quarter)).each()
                      if text.position().x > quarter.left and text.position().y > quarter.bottom]
            if not inside.is_empty() or labels:
                found.append(f"{result.get_info(index)} ({inside.count()} shapes, {len(labels)} labels)")
        if found:
            sys.exit("gds: layout in the top-right quarter on " + ", ".join(found))

    result.write(args.output)
    print(f"gds: {len(masters)} masters, black boxes: {' '.join(boxes) or 'none'}, "
          f"{args.outline} outline on {result.get_info(boundary_layer)}, wrote {args.output}")


if __name__ == "__main__":
    main()
