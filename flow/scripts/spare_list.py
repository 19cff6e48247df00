#!/usr/bin/env python3
"""List the spare cells of a routed level with their place, their clock and whether an ECO has used them."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_settings  # noqa: E402

SPARE_NAME = re.compile(r"spare_c(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SCAN_PINS = {"CLK", "SE", "SI"}
HEADER = "name\tcell\tcluster\tx_um\ty_um\torientation\tclock\tstate"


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


def add_component(words, components, masters):
    name, master = words[1], words[2]
    masters[name] = master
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
    connections[words[1]] = pairs


def read_def(path):
    """Spare components, the master of every component and every net's pins, streamed; routing
    is skipped."""
    units = None
    found = set()
    components = {}
    masters = {}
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
                    add_component(words, components, masters)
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
    return units, components, masters, connections


def clock_source(flop, pins_of, connections, masters, directions):
    """The port or the cell that a flop's clock comes from, back through buffers and inverters."""
    net = pins_of[flop].get("CLK")
    if net is None:
        return "no clock net"
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in connections[net]
                   if instance != "PIN" and directions[masters[instance]].get(pin) == "OUTPUT"]
        if not drivers:
            ports = [pin for instance, pin in connections[net] if instance == "PIN"]
            return f"port {ports[0]}" if len(ports) == 1 else f"net {net}, which no cell or single port drives"
        instance, _ = drivers[0]
        pins = directions[masters[instance]]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1 or inputs[0] not in pins_of[instance]:
            return f"{instance} ({masters[instance]})"
        net = pins_of[instance][inputs[0]]
    return f"a loop through net {net}"


def pins_by_instance(connections):
    nets_of = collections.defaultdict(dict)
    for net, pairs in connections.items():
        for instance, pin in pairs:
            nets_of[instance][pin] = net
    return nets_of


def spare_states(components, connections, directions, nets_of):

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
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings and the level's, for its clock port (clock_pin)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, components, masters, connections = read_def(args.def_path)
        clock_port = read_settings(args.settings)["clock_pin"][1]
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"spare_list: {error}")
    directions = pin_directions(args.lef)
    nets_of = pins_by_instance(connections)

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
        # A spare flop must stay on the level's own clock, as a gated branch stops whenever
        # its group is idle.
        if master in directions and "CLK" in directions[master]:
            source = clock_source(name, nets_of, connections, masters, directions)
            if source != f"port {clock_port}":
                faults.append(f"{name} is clocked from {source}, not from the port {clock_port}")
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}")
        sys.exit(f"spare_list: {len(faults)} faults in {args.def_path}, no list written")

    states = spare_states(components, connections, directions, nets_of)

    def order(name):
        match = SPARE_NAME.match(name)
        return int(match.group(1)), match.group(2) is None, name

    lines = [HEADER]
    counts = collections.defaultdict(collections.Counter)
    for name in sorted(components, key=order):
        master, (x, y, orientation) = components[name]
        cluster = SPARE_NAME.match(name).group(1)
        clock = nets_of[name].get("CLK", "-") if "CLK" in directions[master] else "-"
        lines.append("\t".join([name, master, cluster, micrometres(x, units), micrometres(y, units),
                                orientation, clock, states[name]]))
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
