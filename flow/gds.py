#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout, such as fakeram")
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
    result.write(args.output)
    print(f"gds: {len(masters)} masters, black boxes: {' '.join(boxes) or 'none'}, wrote {args.output}")


if __name__ == "__main__":
    main()
