#!/usr/bin/env python3
"""Read a renamed hand-off folder back and refuse a view that keeps a level's old cell name."""

import argparse
import os
import sys

from view_cells import ViewError, read_view


def stale_names(found, names):
    """Names among found that are an old level name, or begin with one as the vias of a partition do."""
    stale = set()
    for name in found:
        for old, new in names.items():
            if name == old or (name.startswith(f"{old}_") and name != new and not name.startswith(f"{new}_")):
                stale.add(name)
    return sorted(stale)


def view_faults(path, cells, level, blocks, names):
    new = names[level]
    wanted_blocks = [names[block] for block in blocks]
    faults = []
    stale = stale_names(cells.names(), names)
    if stale:
        faults.append(f"still names {', '.join(stale)}")

    if cells.kind == "gds":
        if cells.top != [new]:
            faults.append(f"has the top cells {', '.join(cells.top) or 'none'}, not {new}")
        faults += [f"has no cell {block} below its top" for block in wanted_blocks if block not in cells.used]
    elif cells.kind == "lef":
        if set(cells.defined) != {new}:
            faults.append(f"defines the MACROs {', '.join(sorted(cells.defined)) or 'none'}, not {new}")
        if cells.used - {new}:
            faults.append(f"names the FOREIGN cells {', '.join(sorted(cells.used))}, not {new}")
    elif cells.kind == "liberty":
        corner = os.path.basename(path)[len(new) + 1:-len(".lib")]
        if cells.library != f"{new}_{corner}":
            faults.append(f"is the library {cells.library}, not {new}_{corner}")
        if set(cells.defined) != {new}:
            faults.append(f"defines the cells {', '.join(sorted(cells.defined)) or 'none'}, not {new}")
    elif cells.kind == "verilog":
        if new not in cells.defined:
            faults.append(f"defines no module {new}")
        faults += [f"instantiates no {block}" for block in wanted_blocks if block not in cells.used]
    elif cells.kind == "spef":
        if cells.design != new:
            faults.append(f"describes the design {cells.design}, not {new}")
        faults += [f"has no instance of {block}" for block in wanted_blocks if block not in cells.used]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rename", nargs="+", required=True, metavar="OLD=NEW")
    parser.add_argument("--level", required=True, help="the level's old name")
    parser.add_argument("--blocks", nargs="*", default=[], help="old names of the partitions that the level holds")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="file names inside the folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = dict(pair.split("=", 1) for pair in args.rename)
    new = names[args.level]
    faults = []
    rows = []
    for view in args.views:
        path = os.path.join(args.folder, view)
        if not view.startswith(new):
            faults.append(f"{view} is not named after {new}")
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
            continue
        try:
            cells = read_view(path, list(names) + list(names.values()))
        except (OSError, ViewError) as error:
            faults.append(f"{view} cannot be read ({error})")
            continue
        faults += [f"{view} {fault}" for fault in view_faults(path, cells, args.level, args.blocks, names)]
        level_names = sorted(name for name in cells.names()
                             if any(name == renamed or name.startswith(f"{renamed}_") for renamed in names.values()))
        rows.append(f"{view}\t{cells.kind}\t{' '.join(level_names) or '-'}")

    for fault in faults:
        print(f"handoff_names {new}: {fault}")
    if faults:
        sys.exit(f"handoff_names {new}: {len(faults)} faults")
    with open(args.out + ".tmp", "w") as handle:
        handle.write(f"# level names in each view of {new}\nview\tkind\tnames\n" + "\n".join(rows) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_names {new}: {len(rows)} views, no old name")


if __name__ == "__main__":
    main()
