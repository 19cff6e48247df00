#!/usr/bin/env python3
"""List the spare cells of a routed level with their place and whether an ECO has used them."""

import argparse
import collections
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_c(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SCAN_PINS = {"CLK", "SE", "SI"}
HEADER = "name\tcell\tcluster\tx_um\ty_um\torientation\tstate"


def pin_directions(lef_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


def add_component(words, components):
    name, master = words[1], words[2]
    if not name.startswith("spare_"):
        return
    place = None
    for index, word in enumerate(words[:-5]):
        if word in PLACEMENTS and words[index + 1] == "(":
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    components[name] = (master, place)


def add_net(words, connections):
    pairs = []
    for index in range(2, len(words) - 3, 4):
        if words[index] != "(" or words[index + 3] != ")":
            break
        pairs.append((words[index + 1], words[index + 2]))
    if any(instance.startswith("spare_") for instance, _ in pairs):
        connections[words[1]] = pairs


def read_def(path):
    """Spare components and the nets that touch them, streamed; routing is skipped."""
    units = None
    found = set()
    components = {}
    connections = {}
    section = None
    words = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                first = stripped.split(" ", 1)[0]
                if first in ("COMPONENTS", "NETS"):
                    section = first
                    found.add(first)
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                words = []
                collecting = True
            if words is None:
                continue
            if collecting:
                for word in stripped.split():
                    # a net's connections end at its first option, before the wires
                    if word == ";" or (word == "+" and section == "NETS"):
                        collecting = False
                        break
                    words.append(word)
            if stripped.endswith(";"):
                if section == "COMPONENTS":
                    add_component(words, components)
                else:
                    add_net(words, connections)
                words = None
    if section is not None:
        raise ValueError(f"{path} ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise ValueError(f"{path} has no {name} section")
    if units is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    return units, components, connections


def spare_states(components, connections, directions):
    nets_of = collections.defaultdict(dict)
    for net, pairs in connections.items():
        for instance, pin in pairs:
            if instance in components:
                nets_of[instance][pin] = net

    tie_nets = set()
    for name, (master, _) in components.items():
        if SPARE_NAME.match(name).group(2):
            tie_nets.update(net for pin, net in nets_of[name].items()
                            if directions[master].get(pin) == "OUTPUT")

    # A spare is used once an input leaves the tie nets or its output has a load. A flop's
    # clock, scan enable and scan input stay on their nets, and its output drives the chain, often
    # through the hold buffers of the shift path, so a flop is used once its D leaves the tie net.
    states = {}
    for name, (master, _) in components.items():
        if SPARE_NAME.match(name).group(2):
            states[name] = "free"
            continue
        pins = directions[master]
        scan = "SI" in pins
        used = False
        for pin, net in nets_of[name].items():
            if pins.get(pin) == "INPUT":
                if not (scan and pin in SCAN_PINS) and net not in tie_nets:
                    used = True
            elif pins.get(pin) == "OUTPUT" and not scan:
                if any((instance, load) != (name, pin) and load != "SI" for instance, load in connections[net]):
                    used = True
        states[name] = "used" if used else "free"
    return states


def micrometres(value, units):
    return f"{value / units:.{len(str(units)) - 1}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, components, connections = read_def(args.def_path)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_list: {error}")
    directions = pin_directions(args.lef)

    faults = []
    for name, (master, place) in sorted(components.items()):
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} does not parse as spare_cNN_KIND_I or spare_cNN_tie")
            continue
        kind = "tielox1" if match.group(2) else match.group(3)
        if master.split("_")[0].lower() != kind:
            faults.append(f"{name} is a {master}")
        if master not in directions:
            faults.append(f"{name}: no cell {master} in the LEF files")
        if place is None:
            faults.append(f"{name} is not placed")
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}")
        sys.exit(f"spare_list: {len(faults)} faults in {args.def_path}, no list written")

    states = spare_states(components, connections, directions)

    def order(name):
        match = SPARE_NAME.match(name)
        return int(match.group(1)), match.group(2) is None, name

    lines = [HEADER]
    counts = collections.defaultdict(collections.Counter)
    for name in sorted(components, key=order):
        master, (x, y, orientation) = components[name]
        cluster = SPARE_NAME.match(name).group(1)
        lines.append("\t".join([name, master, cluster, micrometres(x, units), micrometres(y, units),
                                orientation, states[name]]))
        counts[master][states[name]] += 1
    for master in sorted(counts):
        lines.append(f"count\t{master}\tused {counts[master]['used']}\tfree {counts[master]['free']}")
    used = sum(count["used"] for count in counts.values())
    free = sum(count["free"] for count in counts.values())
    lines.append(f"total\tused {used}\tfree {free}")

    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"spare_list: {len(components)} spare cells in {args.def_path}, {used} used, {free} free")


if __name__ == "__main__":
    main()
