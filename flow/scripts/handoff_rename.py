#!/usr/bin/env python3
"""Copy a hand-off view with its cells, modules, libraries and design renamed (OLD=NEW)."""

import argparse
import os
import re
import sys

from view_cells import CORNERS, name_pattern, view_kind


def gds(source, target, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    renamed = 0
    for cell in layout.each_cell():
        for old, new in names.items():
            # a partition's vias inside the top's GDS carry the partition's name as a prefix
            if cell.name == old or cell.name.startswith(f"{old}_VIA_"):
                cell.name = new + cell.name[len(old):]
                renamed += 1
                break
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    return renamed


def substitute(text, pattern, replace):
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return replace(match)

    return re.sub(pattern, swap, text, flags=re.M), count


def lef(text, names):
    choices = "|".join(map(re.escape, names))
    return substitute(text, rf"^(\s*(?:MACRO|FOREIGN|END)\s+)({choices})(?=\s|$)",
                      lambda match: match[1] + names[match[2]])


def liberty(text, names):
    choices = "|".join(map(re.escape, names))
    corners = "|".join(CORNERS)
    text, libraries = substitute(text, rf'^(\s*library\s*\(\s*"?)({choices})(_(?:{corners})"?\s*\))',
                                 lambda match: match[1] + names[match[2]] + match[3])
    text, cells = substitute(text, rf'^(\s*cell\s*\(\s*"?)({choices})("?\s*\))',
                             lambda match: match[1] + names[match[2]] + match[3])
    return text, libraries + cells


def verilog(text, names):
    choices = "|".join(map(re.escape, names))
    return substitute(text, rf"^(\s*(?:module\s+)?)({choices})(?=[\s(;])",
                      lambda match: match[1] + names[match[2]])


def spef(text, names):
    choices = "|".join(map(re.escape, names))
    text, designs = substitute(text, rf'^(\*DESIGN\s+")({choices})(")',
                               lambda match: match[1] + names[match[2]] + match[3])
    text, uses = substitute(text, rf"(\*D\s+)({choices})(?=\s|$)", lambda match: match[1] + names[match[2]])
    return text, designs + uses


def plain(text, names):
    pattern = name_pattern(names)
    count = len(pattern.findall(text))
    return pattern.sub(lambda match: names[match[1]], text), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rename", nargs="+", required=True, metavar="OLD=NEW")
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    for pair in args.rename:
        old, _, new = pair.partition("=")
        if not old or not new or old == new:
            sys.exit(f"handoff_rename: {pair} is not OLD=NEW")
        names[old] = new

    kind = view_kind(args.source)
    if kind == "gds":
        count = gds(args.source, args.out, names)
    else:
        with open(args.source, newline="") as handle:
            text = handle.read()
        writer = {"lef": lef, "liberty": liberty, "verilog": verilog, "spef": spef}.get(kind, plain)
        text, count = writer(text, names)
        with open(args.out, "w", newline="") as handle:
            handle.write(text)
    print(f"handoff_rename: {os.path.basename(args.source)}, {count} names renamed")


if __name__ == "__main__":
    main()
