#!/usr/bin/env python3
"""Write the signal pins of a level's DEF as a list of exact pin shapes.

A top that is laid out again keeps the pins of the release that chip integration took: its
floorplan reads the file that this writes from that release's DEF, and the same command on the
new final DEF must give the same file (make route_lookup.pins-check). Each line holds a pin's
name, layer and rectangle in database units; each pin is one shape on one layer, and supply pins
are left out.
"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    if not UNITS.search(text):
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS line")
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = text.find("END PINS")
    if not start or end < 0:
        raise ValueError(f"{path} has no PINS section")
    declared = int(start.group(1))
    body = text[start.end():end]
    entries = [entry for entry in body.split(";") if entry.strip()]
    if len(entries) != declared:
        raise ValueError(f"{path} declares {declared} pins and holds {len(entries)}")
    pins = []
    for entry in entries:
        match = PIN.match(entry + ";")
        if not match:
            raise ValueError(f"{path}: can't read the pin {entry.strip()[:60]}")
        name, _, rest = match.groups()
        use = USE.search(rest)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = LAYER.findall(rest)
        places = PLACE.findall(rest)
        if len(layers) != 1 or len(places) != 1:
            raise ValueError(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, "
                             "one of each is read")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            raise ValueError(f"{path}: pin {name} stands {orientation}, only N is read")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        pins.append((name, layer, x + x0, y + y0, x + x1, y + y1))
    if not pins:
        raise ValueError(f"{path} holds no signal pin")
    return pins


def read_list(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number} can't be read: {line.strip()}")
            pins[words[0]] = (words[1], *(int(word) for word in words[2:]))
    if not pins:
        raise ValueError(f"{path} lists no pin")
    return pins


def compare(def_path, list_path, tolerance):
    """Each signal pin of the DEF on the listed layer, each edge within tolerance units."""
    found = {name: (layer, x0, y0, x1, y1) for name, layer, x0, y0, x1, y1 in read_pins(def_path)}
    listed = read_list(list_path)
    faults = []
    off_by_unit = 0
    for name in sorted(set(found) | set(listed)):
        if name not in found or name not in listed:
            faults.append(f"{name} is {'not in the DEF' if name not in found else 'not listed'}")
            continue
        if found[name][0] != listed[name][0]:
            faults.append(f"{name} on {found[name][0]}, listed on {listed[name][0]}")
            continue
        shift = max(abs(a - b) for a, b in zip(found[name][1:], listed[name][1:]))
        if shift > tolerance:
            faults.append(f"{name} at {found[name][1:]}, listed at {listed[name][1:]}")
        elif shift > 0:
            off_by_unit += 1
    for fault in faults[:10]:
        print(f"pins: FAIL {fault}")
    if faults:
        print(f"pins: FAIL, {len(faults)} of {len(listed)} pins differ from {list_path}")
        return 1
    print(f"pins: {len(listed)} signal pins as {list_path} lists them, {off_by_unit} of them "
          f"with an edge {tolerance} database unit off")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", help="what the DEF is, for the file's first line")
    parser.add_argument("--compare", help="a list that this wrote: check the DEF's pins against it")
    parser.add_argument("--tolerance", type=int, default=1, help="database units an edge may be off")
    args = parser.parse_args()
    try:
        if args.compare:
            return compare(args.def_path, args.compare, args.tolerance)
        if not args.source:
            raise ValueError("--source is needed to write a list")
        pins = read_pins(args.def_path)
    except (OSError, ValueError) as error:
        print(f"pins: FAIL, {error}")
        return 1
    print(f"# written by flow/scripts/pin_file.py from {args.source}: {len(pins)} signal pins, "
          "name, layer and rectangle in database units")
    for name, layer, x0, y0, x1, y1 in sorted(pins):
        print(f"{name} {layer} {x0} {y0} {x1} {y1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
