#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST COPY [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(2).split(",") if name.strip()]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {source} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
