#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts and any hardened block's GDS, by KLayout."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def cell_names(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def block_layout(path, library_cells):
    """The block's GDS as a layout whose library cells are empty and whose vias are renamed.

    Merged into the level above, the empty library cells add nothing to those already read, and
    the block's vias cannot mix with that level's vias of the same name.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        elif cell.name.startswith("VIA_"):
            cell.name = f"{top.name}_{cell.name}"
    return top.name, layout


def merge_blocks(layout, paths, library_cells, folder):
    errors = 0
    for path in paths:
        name, block = block_layout(path, library_cells)
        if layout.cell(name) is None:
            print(f"gds: the top has no instance of {name}")
            errors += 1
            continue
        staged = os.path.join(folder, f"{name}.gds")
        block.write(staged)
        layout.read(staged)
        print(f"gds: {name} from {path}, {layout.cell(name).child_cells()} child cells")
    return errors


def check_cells(result, top, allow_empty):
    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.name == top:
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
    return errors


def check_via_layers(result, specs):
    errors = 0
    for spec in specs:
        number, datatype = (int(value) for value in spec.split("/"))
        index = result.find_layer(number, datatype)
        shapes = 0
        if index is not None:
            shapes = sum(1 for _ in result.top_cell().begin_shapes_rec(index))
        if shapes == 0:
            print(f"gds: no shapes on {spec}")
            errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of each hardened block")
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

    # the abstracts of the cells and blocks give way to their layouts; vias stay as the DEF
    # made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    errors = 0
    if args.blocks:
        library_cells = cell_names(args.gds)
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as folder:
            errors += merge_blocks(layout, args.blocks, library_cells, folder)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors += check_cells(result, args.top, args.allow_empty)
    errors += check_via_layers(result, args.via_layers)
    if errors:
        sys.exit(f"gds: {errors} errors")
    # no timestamps, so that the same layout gives the same bytes and sign-off runs still match it
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
