#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_gds.py    Stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", action="append", default=[], help="in the order the layout read them")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--black-box", default="", help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Layer map and DEF options from the platform. Its LEF list counts from
    # the DEF's folder, so the LEFs are named here with full paths.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # Cells drawn from the LEF are emptied and take the kit's layouts instead.
    # Via cells stay as the DEF reader made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Copy the top and what it places, leaving the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"merge: error: {cell.name} has no layout")
                errors += 1

    # ASAP7 streams block pins on datatype 251 only. Each is copied onto the
    # metal's drawing datatype, so that a parent's wires meet metal at the pin.
    pin_datatype, drawing_datatype = 251, 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawing = merged.layer(info.layer, drawing_datatype)
        shapes = merged_top.shapes(index)
        merged_top.shapes(drawing).insert(shapes)
        print(f"merge: {shapes.size()} pin shapes on {info.layer}/{pin_datatype} copied to {info.layer}/{drawing_datatype}")

    if errors:
        sys.exit(f"merge: {errors} cells without layout")
    merged.write(arguments.out)
    print(f"merge: wrote {arguments.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
