#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, by KLayout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--via-layers", nargs="*", default=[], help="LAYER/DATATYPE that must hold shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are given whole.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # the abstracts of the cells give way to their layouts; vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    for spec in args.via_layers:
        number, datatype = (int(value) for value in spec.split("/"))
        index = result.find_layer(number, datatype)
        shapes = 0
        if index is not None:
            shapes = sum(1 for _ in result.top_cell().begin_shapes_rec(index))
        if shapes == 0:
            print(f"gds: no shapes on {spec}")
            errors += 1

    if errors:
        sys.exit(f"gds: {errors} errors")
    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
