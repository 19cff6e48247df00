#!/usr/bin/env python3
"""Refuse two products' hand-offs that define one cell name with different contents."""

import argparse
import glob
import os
import sys

from handoff_manifest import file_hash
from view_cells import ViewError, read_view

KINDS = {"gds": "GDS cell", "lef": "LEF MACRO", "liberty": "Liberty cell", "verilog": "Verilog module"}


def manifest_views(folder):
    """Every view that the manifests of a hand-off folder list, with its revision, size and hash."""
    manifests = sorted(glob.glob(os.path.join(folder, "*", "*", "manifest.txt")))
    if not manifests:
        raise ViewError(f"{folder} holds no manifest (REVISION/LEVEL/manifest.txt)")
    views = []
    for manifest in manifests:
        with open(manifest) as handle:
            lines = handle.read().splitlines()
        if len(lines) < 2 or lines[1] != "kind\tfile\tbytes\tsha256":
            raise ViewError(f"{manifest} has no table")
        for number, line in enumerate(lines[2:], 3):
            fields = line.split("\t")
            if len(fields) != 4 or not fields[2].isdigit():
                raise ViewError(f"{manifest} line {number} does not parse")
            if fields[0] == "view":
                revision = os.path.basename(os.path.dirname(os.path.dirname(manifest)))
                views.append((revision, os.path.join(os.path.dirname(manifest), fields[1]), int(fields[2]),
                              fields[3]))
    return views


def product_cells(name, folder, faults, cache):
    """For each revision of a product, (kind, corner, cell) to {hash: [files]} over its views."""
    cells = {}
    try:
        views = manifest_views(folder)
    except (OSError, ViewError) as error:
        faults.append(f"{name}: {error}")
        return cells
    for revision, path, size, digest in views:
        shown = os.path.relpath(path, folder)
        if not os.path.isfile(path):
            faults.append(f"{name}: {shown} is listed in its manifest and missing")
            continue
        if os.path.getsize(path) != size or file_hash(path) != digest:
            faults.append(f"{name}: {shown} differs from its manifest")
            continue
        try:
            if digest not in cache:
                cache[digest] = read_view(path)
            view = cache[digest]
        except (OSError, ViewError) as error:
            faults.append(f"{name}: {shown} cannot be read ({error})")
            continue
        if view.kind not in KINDS:
            continue
        for cell, cell_hash in view.defined.items():
            revision_cells = cells.setdefault(revision, {})
            revision_cells.setdefault((view.kind, view.corner, cell), {}).setdefault(cell_hash, []).append(shown)
    return cells


def describe(key):
    kind, corner, cell = key
    return f"{KINDS[kind]} {cell}" + (f" ({corner})" if corner else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", action="append", required=True, metavar="NAME=FOLDER",
                        help="a product's hand-off folder; give two or more")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    products = [entry.split("=", 1) for entry in args.product]
    if len(products) < 2 or any(len(entry) != 2 for entry in products):
        sys.exit("handoff_products: give two or more --product NAME=FOLDER")

    faults = []
    cache = {}
    found = {name: product_cells(name, folder, faults, cache) for name, folder in products}

    # A chip may take any revision of one product beside any revision of the other, so every
    # pair of revisions is compared, and a product's revisions are not compared with each other.
    rows = []
    for first, (name, _) in enumerate(products):
        for other, _ in products[first + 1:]:
            clashes = {}
            shared = set()
            for ours in found[name].values():
                for theirs in found[other].values():
                    for key in set(ours) & set(theirs):
                        shared.add(key)
                        if len(set(ours[key]) | set(theirs[key])) > 1:
                            files = clashes.setdefault(key, (set(), set()))
                            files[0].update(sum(ours[key].values(), []))
                            files[1].update(sum(theirs[key].values(), []))
            for key, (ours, theirs) in sorted(clashes.items(), key=lambda item: describe(item[0])):
                faults.append(f"{name} and {other} define {describe(key)} with different contents: "
                              f"{name} in {', '.join(sorted(ours))}, {other} in {', '.join(sorted(theirs))}")
            for kind in KINDS:
                count = sum(1 for key in shared if key[0] == kind)
                rows.append(f"{name}\t{other}\t{KINDS[kind]}\t{count} shared, each with one content")

    for name, revisions in found.items():
        for kind in KINDS:
            own = len({key for cells in revisions.values() for key in cells if key[0] == kind})
            rows.append(f"{name}\t-\t{KINDS[kind]}\t{own} names")

    for fault in faults:
        print(f"handoff_products: {fault}")
    if faults:
        sys.exit(f"handoff_products: {len(faults)} faults, no report written")
    with open(args.out + ".tmp", "w") as handle:
        handle.write("# cell names of the products' hand-offs\nproduct\tagainst\tkind\tnames\n"
                     + "\n".join(rows) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_products: {', '.join(name for name, _ in products)}: no cell name with two contents")


if __name__ == "__main__":
    main()
