#!/usr/bin/env python3
"""Write modules with the ports of each hardened block and no contents, for simulations of
the top that leave the blocks out."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_sim import read_ports  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True, help="each block's routed netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = []
    for path in args.netlists:
        text = open(path).read()
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if not names:
            sys.exit(f"block_stubs: no module in {path}")
        # a routed netlist holds one module, the block itself
        top = names[-1]
        ports = read_ports(text, top)
        lines = [f"module {top} ({', '.join(sorted(ports))});"]
        for name, (direction, size) in sorted(ports.items()):
            width = f"[{size - 1}:0] " if size > 1 else ""
            lines.append(f"  {direction} {width}{name};")
        lines.append("endmodule")
        modules.append("\n".join(lines))
        print(f"block_stubs: {top} with {len(ports)} ports")

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(modules) + "\n")


if __name__ == "__main__":
    main()
