#!/usr/bin/env python3
"""Hold buffers of a routed level by the loads that they delay."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import Layout, LayoutError, Pins, read_lef  # noqa: E402

HOLD = re.compile(r"hold\d+")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_[A-Z]+")
ROW_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+")


class Netlist:
    def __init__(self, layout, pins):
        self.layout = layout
        self.driver = {}
        self.loads = {}
        self.input_net = {}
        self.output_net = {}
        for net in layout.nets.values():
            if net.use in {"POWER", "GROUND"}:
                continue
            loads = []
            for instance, pin in net.pins:
                if pins.direction(instance, pin) == "OUTPUT":
                    if net.name in self.driver:
                        raise LayoutError(f"net {net.name} has two drivers")
                    self.driver[net.name] = (instance, pin)
                    if instance is not None:
                        self.output_net[instance] = net.name
                else:
                    loads.append((instance, pin))
                    if instance is not None and self.passes(instance):
                        self.input_net[instance] = net.name
            self.loads[net.name] = loads
        self.flops = {name for name, macro in pins.macros.items() if "CLK" in macro.directions}

    def passes(self, instance):
        return PASS_THROUGH.fullmatch(self.layout.components[instance].master) is not None

    def ends(self, instance):
        """Loads reached from a cell's output through buffers and inverters."""
        found = []
        stack = [self.output_net[instance]]
        while stack:
            for load in self.loads[stack.pop()]:
                if load[0] is not None and self.passes(load[0]) and load[0] in self.output_net:
                    stack.append(self.output_net[load[0]])
                else:
                    found.append(load)
        return found

    def root(self, instance):
        """Driver ahead of a cell, back through buffers and inverters."""
        seen = set()
        while True:
            net = self.input_net.get(instance)
            driver = self.driver.get(net) if net else None
            if driver is None or driver[0] is None or not self.passes(driver[0]) or driver[0] in seen:
                return driver
            seen.add(instance)
            instance = driver[0]


def count_level(def_path, macros, key_ports):
    """Hold buffers of one routed level by the loads that they delay."""
    layout = Layout(def_path)
    pins = Pins(layout, macros)
    netlist = Netlist(layout, pins)

    holds = sorted(name for name in layout.components if HOLD.fullmatch(name))
    if not holds:
        raise LayoutError(f"{def_path} holds no cell named hold<N>")
    blocks = {name for name, component in layout.components.items() if not ROW_CELL.fullmatch(component.master)}

    counts = dict.fromkeys(ROWS, 0)
    for name in holds:
        if not netlist.passes(name) or name not in netlist.output_net or name not in netlist.input_net:
            raise LayoutError(f"{name} ({layout.components[name].master}) is not a connected buffer")
        loads = netlist.ends(name)
        root = netlist.root(name)
        if any(instance is not None and pin == "SI" and layout.components[instance].master in netlist.flops
               for instance, pin in loads):
            counts["scan"] += 1
            if root is None:
                counts["scan_other"] += 1
            elif root[0] is None:
                counts["scan_port"] += 1
            elif root[0] in blocks:
                counts["scan_block"] += 1
            elif layout.components[root[0]].master in netlist.flops:
                counts["scan_flop"] += 1
            else:
                counts["scan_other"] += 1
        elif root is not None and root[0] is None and key_ports.fullmatch(root[1]):
            counts["key"] += 1
        else:
            counts["elsewhere"] += 1
    counts["all"] = len(holds)
    return counts


ROWS = {
    "key": "between the key input ports and their port flops",
    "scan": "ahead of a scan input (SI) of a flop of the level",
    "scan_flop": "  driven from a flop of the level",
    "scan_block": "  driven from a partition's scan output",
    "scan_port": "  driven from a scan input port",
    "scan_other": "  driven from other logic",
    "elsewhere": "elsewhere",
    "all": "all",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF",
                        help="the routed DEF of each level, one column each")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--key-ports", default=r"key\d_(data|valid)(\[\d+\])?",
                        help="input ports whose hold buffers count apart")
    parser.add_argument("--si-limit", metavar="LEVEL=COUNT",
                        help="most hold buffers ahead of a scan input in one level")
    args = parser.parse_args()

    levels = {}
    for item in args.defs:
        level, _, path = item.partition("=")
        if not level or not path:
            print(f"hold buffers: FAIL, --def {item} is not LEVEL=DEF")
            return 1
        levels[level] = path
    limit_level = limit = None
    if args.si_limit:
        limit_level, _, count = args.si_limit.partition("=")
        if limit_level not in levels or not count.isdigit():
            print(f"hold buffers: FAIL, --si-limit {args.si_limit} names no level given by --def with a count")
            return 1
        limit = int(count)

    key_ports = re.compile(args.key_ports)
    counts = {}
    try:
        macros = read_lef(args.lef)
        for level, path in levels.items():
            counts[level] = count_level(path, macros, key_ports)
    except LayoutError as error:
        print(f"hold buffers: FAIL, {error}")
        return 1

    for level, path in levels.items():
        print(f"{level}: {path}")
    width = max(14, *(len(level) + 2 for level in levels))
    print(f"{'hold buffers':<52}" + "".join(f"{level:>{width}}" for level in levels))
    for key, label in ROWS.items():
        print(f"{label:<52}" + "".join(f"{counts[level][key]:>{width},}" for level in levels))

    if limit is not None and counts[limit_level]["scan"] > limit:
        print(f"hold buffers: FAIL, {counts[limit_level]['scan']} ahead of a scan input in {limit_level} "
              f"against at most {limit}")
        return 1
    print("hold buffers: pass, " + ", ".join(f"{counts[level]['scan']} ahead of a scan input in {level}"
                                               for level in levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
