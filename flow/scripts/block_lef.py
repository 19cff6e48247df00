#!/usr/bin/env python3
"""Copy a hardened block's abstract with its obstructions cut back to the outline.

The abstract's obstructions reach 23 nm past the outline, as far as the supply straps, and so
cover the last stretch of every edge pin. A wire that comes to such a pin from outside the block
then counts as a short with the obstruction, and the router can reach the pins only by vias from
the layer above. Inside the outline the block's own metal stays covered.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"block_lef: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    start = re.search(r"^\s*OBS\b", text, re.M)
    if start is None:
        sys.exit(f"block_lef: no OBS in {args.lef}")
    end = re.search(r"^\s*END\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]

    clipped = 0

    def clip(match):
        nonlocal clipped
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        box = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
        if box != (x1, y1, x2, y2):
            clipped += 1
        return match.group(1) + " ".join(f"{value:g}" for value in box) + match.group(3)

    body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)", clip, body)
    text = text[:start.end()] + body + text[start.end() + end.start():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"block_lef: {clipped} obstructions cut back to {width:g} x {height:g} um")


if __name__ == "__main__":
    main()
