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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--key-ports", default=r"key\d_(data|valid)(\[\d+\])?",
                        help="input ports whose hold buffers count apart")
    parser.add_argument("--si-limit", type=int, help="most hold buffers ahead of a scan input")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        layout = Layout(args.def_path)
        pins = Pins(layout, macros)
        netlist = Netlist(layout, pins)
    except LayoutError as error:
        print(f"hold buffers: FAIL, {error}")
        return 1

    holds = sorted(name for name in layout.components if HOLD.fullmatch(name))
    if not holds:
        print(f"hold buffers: FAIL, {args.def_path} holds no cell named hold<N>")
        return 1
    key_ports = re.compile(args.key_ports)
    blocks = {name for name, component in layout.components.items() if not ROW_CELL.fullmatch(component.master)}

    counts = {"key": 0, "scan": 0, "elsewhere": 0}
    scan_sources = {"a top flop": 0, "a partition's scan output": 0, "a scan input port": 0, "other logic": 0}
    for name in holds:
        if not netlist.passes(name) or name not in netlist.output_net or name not in netlist.input_net:
            print(f"hold buffers: FAIL, {name} ({layout.components[name].master}) is not a connected buffer")
            return 1
        loads = netlist.ends(name)
        root = netlist.root(name)
        if any(instance is not None and pin == "SI" and layout.components[instance].master in netlist.flops
               for instance, pin in loads):
            counts["scan"] += 1
            if root is None:
                scan_sources["other logic"] += 1
            elif root[0] is None:
                scan_sources["a scan input port"] += 1
            elif root[0] in blocks:
                scan_sources["a partition's scan output"] += 1
            elif layout.components[root[0]].master in netlist.flops:
                scan_sources["a top flop"] += 1
            else:
                scan_sources["other logic"] += 1
        elif root is not None and root[0] is None and key_ports.fullmatch(root[1]):
            counts["key"] += 1
        else:
            counts["elsewhere"] += 1

    print(args.def_path)
    print(f"{'hold buffers':<52}{'count':>8}")
    print(f"{'between the key input ports and their port flops':<52}{counts['key']:>8,}")
    print(f"{'ahead of a scan input (SI) of a top flop':<52}{counts['scan']:>8,}")
    for source, count in scan_sources.items():
        print(f"{'  driven from ' + source:<52}{count:>8,}")
    print(f"{'elsewhere':<52}{counts['elsewhere']:>8,}")
    print(f"{'all':<52}{len(holds):>8,}")

    if args.si_limit is not None and counts["scan"] > args.si_limit:
        print(f"hold buffers: FAIL, {counts['scan']} ahead of a scan input against at most {args.si_limit}")
        return 1
    print(f"hold buffers: pass, {counts['scan']} ahead of a scan input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
