#!/usr/bin/env python3
"""Repair and port buffers of the top, classed by the bus that they serve."""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import Layout, LayoutError, Pins, read_lef  # noqa: E402

KINDS = [
    ("rebuffer", re.compile(r"rebuffer\d+")),
    ("slew", re.compile(r"load_slew\d+")),
    ("long wire", re.compile(r"(max_length|wire)\d+")),
    ("port", re.compile(r"(input|output)\d+")),
]
# hold buffers are walked through, so that a tree reaches its real loads, but not counted
HOLD = re.compile(r"hold\d+")
REPEATER_MASTER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_[A-Z]+")
ROW_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+")

CLASSES = ["key", "dispatch", "result", "credit/ready", "AHB-Lite write data",
           "AHB-Lite address/control", "configuration/register bus", "scan/test", "other"]

# top ports by name
PORT_CLASSES = [
    (re.compile(r"clk_\w+"), None),
    (re.compile(r"key\d_(data|valid)(\[\d+\])?"), "key"),
    (re.compile(r"(key|result)\d_ready"), "credit/ready"),
    (re.compile(r"result\d_(data|valid)(\[\d+\])?"), "result"),
    (re.compile(r"ahb_hwdata(\[\d+\])?"), "AHB-Lite write data"),
    # the slave's response and read data go with address and control
    (re.compile(r"ahb_\w+(\[\d+\])?"), "AHB-Lite address/control"),
    (re.compile(r"irq"), "configuration/register bus"),
    (re.compile(r"(scan_(in|out|en)|test_mode)(\[\d+\])?"), "scan/test"),
    (re.compile(r"rst_\w+"), "other"),
]

# pins of the partitions by name; the banks' pins and the search partition's bankN_ pins
# carry the same names
PARTITION_CLASSES = [
    (re.compile(r"clk_\w+"), None),
    (re.compile(r"(bank\d_)?(queue|result|key|out)_credit\d"), "credit/ready"),
    (re.compile(r"(bank\d_)?dispatch\d_(data|valid)(\[\d+\])?"), "dispatch"),
    (re.compile(r"key\d_(data|valid)(\[\d+\])?"), "dispatch"),
    (re.compile(r"((bank\d_)?result\d|out\d)_(data|valid)(\[\d+\])?"), "result"),
    (re.compile(r"(node|cfg)_\w+(\[\d+\])?|imbalance"), "configuration/register bus"),
    (re.compile(r"(scan_(in|out|en)|test_mode)(\[\d+\])?"), "scan/test"),
    (re.compile(r"rst_\w+"), "other"),
]

# the top's own cells by the instance that holds them
INSTANCE_CLASSES = [
    (re.compile(r"u_key_input\d\..*"), "key"),
    (re.compile(r"bank_bus\[\d+\]\.u_dispatch_pipeline\..*"), "dispatch"),
    (re.compile(r"bank_bus\[\d+\]\.u_result_pipeline\..*"), "result"),
    (re.compile(r"(u_out_pipeline|u_result_output\d)\..*"), "result"),
    (re.compile(r"u_ahb_slave\..*"), "AHB-Lite address/control"),
    (re.compile(r"(u_fabric_crossing|u_register_decoder|u_node_write_bus|u_cfg_pipeline)\..*"),
     "configuration/register bus"),
    (re.compile(r".*reset_sync.*|spare_.*"), "other"),
]
SCAN_PINS = {"SI", "SE"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPAN_EDGES = [50, 100, 200, 400]
FANOUT_EDGES = [1, 4, 16, 64]


def first_match(table, name):
    for pattern, value in table:
        if pattern.fullmatch(name):
            return value, True
    return None, False


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.fullmatch(name):
            return kind
    return "hold" if HOLD.fullmatch(name) else None


class Design:
    def __init__(self, layout, pins):
        self.layout = layout
        self.pins = pins
        self.blocks = {name for name, component in layout.components.items()
                       if not ROW_CELL.fullmatch(component.master)}
        self.repeaters = {}
        for name, component in layout.components.items():
            kind = kind_of(name)
            if kind is None:
                continue
            if not REPEATER_MASTER.fullmatch(component.master):
                raise LayoutError(f"{name} is a {component.master}, not a buffer or inverter")
            self.repeaters[name] = kind
        self.driver = {}
        self.loads = {}
        self.output_net = {}
        self.input_net = {}
        for net in layout.nets.values():
            if net.use in {"POWER", "GROUND"}:
                continue
            drivers = []
            loads = []
            for instance, pin in net.pins:
                direction = pins.direction(instance, pin)
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                else:
                    loads.append((instance, pin))
            if len(drivers) > 1:
                raise LayoutError(f"net {net.name} has {len(drivers)} drivers")
            self.driver[net.name] = drivers[0] if drivers else None
            self.loads[net.name] = loads
            for instance, pin in drivers:
                if instance in self.repeaters:
                    self.output_net[instance] = net.name
            for instance, pin in loads:
                if instance in self.repeaters:
                    self.input_net[instance] = net.name
        for name in self.repeaters:
            if name not in self.output_net or name not in self.input_net:
                raise LayoutError(f"repeater {name} lacks its input or output net")
        self.instance_nets = {}
        for net_name, loads in self.loads.items():
            driver = self.driver[net_name]
            for instance, _ in loads + ([driver] if driver else []):
                if instance is not None:
                    self.instance_nets.setdefault(instance, []).append(net_name)

    def length(self, net_name):
        net = self.layout.nets[net_name]
        if net.routed:
            return sum(net.wire.values())
        return self.pins.spread(net.pins)

    def tree(self, root_net):
        """Nets and repeaters of the tree under a root net, and the loads under each."""
        nets = []
        repeaters = []
        ends = {}

        def walk(net_name):
            nets.append(net_name)
            below = []
            for instance, pin in self.loads[net_name]:
                if instance in self.repeaters:
                    repeaters.append(instance)
                    below.extend(walk(self.output_net[instance]))
                else:
                    below.append((instance, pin))
            ends[net_name] = below
            return below

        walk(root_net)
        for instance in repeaters:
            ends[instance] = ends[self.output_net[instance]]
        return nets, repeaters, ends

    def endpoint_class(self, instance, pin):
        if instance is None:
            return first_match(PORT_CLASSES, pin)
        if instance in self.blocks:
            return first_match(PARTITION_CLASSES, pin)
        return None, False

    def classify(self, root, loads):
        """Ports first, then partition pins, then scan pins alone, then the names of the cells."""
        points = ([root] if root else []) + loads
        ports = [first_match(PORT_CLASSES, pin) for instance, pin in points if instance is None]
        partition_pins = [first_match(PARTITION_CLASSES, pin) for instance, pin in points
                          if instance in self.blocks]
        for found in (ports, partition_pins):
            classes = [value for value, matched in found if matched and value]
            if classes:
                return most_common(classes)
            # a clock port or pin
            if any(matched for _, matched in found):
                return None
        if loads and all(pin in SCAN_PINS for _, pin in loads):
            return "scan/test"
        for instance, _ in points:
            value, matched = first_match(INSTANCE_CLASSES, instance or "")
            if matched:
                return value
        return self.context_class(points)

    def context_class(self, points, depth=3):
        """Class of the nearest named cells, ports or pins around a tree of anonymous cells."""
        seen = set()
        frontier = sorted({instance for instance, _ in points if instance})
        for _ in range(depth):
            votes = []
            following = set()
            for instance in frontier:
                seen.add(instance)
                for net_name in self.instance_nets.get(instance, []):
                    driver = self.driver[net_name]
                    for point in self.loads[net_name] + ([driver] if driver else []):
                        value, matched = self.endpoint_class(*point)
                        if not matched and point[0] is not None:
                            value, matched = first_match(INSTANCE_CLASSES, point[0])
                            following.add(point[0])
                        if matched and value:
                            votes.append(value)
            if votes:
                return most_common(votes)
            frontier = sorted(following - seen - self.blocks)
        return "other"


def most_common(values):
    return collections.Counter(values).most_common(1)[0][0]


def bucket(value, edges):
    for index, edge in enumerate(edges):
        if value <= edge:
            return index
    return len(edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list-other", type=int, default=0, help="trees of the class other to list")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        layout = Layout(args.def_path, layers=set(ROUTING_LAYERS))
        design = Design(layout, Pins(layout, macros))
    except LayoutError as error:
        print(f"repeater table: FAIL, {error}")
        return 1

    rows = {name: {"buffers": {kind: 0 for kind, _ in KINDS}, "trees": 0, "nets": 0, "wire": 0.0,
                   "longest tree": 0.0, "longest net": 0.0, "layers": {}} for name in CLASSES}
    spans = {kind: {"trees": 0, "span": [0] * (len(SPAN_EDGES) + 1),
                    "fanout": [0] * (len(FANOUT_EDGES) + 1), "spans": []} for kind, _ in KINDS}
    others = []
    routed = any(net.routed for net in layout.nets.values())
    for net_name, root in design.driver.items():
        if root is None or root[0] in design.repeaters:
            continue
        if layout.nets[net_name].use == "CLOCK":
            continue
        nets, repeaters, ends = design.tree(net_name)
        counted = [name for name in repeaters if design.repeaters[name] != "hold"]
        if not counted:
            continue
        tree_class = design.classify(root, ends[net_name])
        if tree_class is None:
            continue
        for name in counted:
            buffer_class = design.classify(root, ends[name]) or tree_class
            rows[buffer_class]["buffers"][design.repeaters[name]] += 1
        row = rows[tree_class]
        row["trees"] += 1
        tree_wire = 0.0
        for name in nets:
            length = design.length(name)
            tree_wire += length
            row["nets"] += 1
            row["longest net"] = max(row["longest net"], length)
            for layer, wire in layout.nets[name].wire.items():
                row["layers"][layer] = row["layers"].get(layer, 0.0) + wire
        row["wire"] += tree_wire
        row["longest tree"] = max(row["longest tree"], tree_wire)
        if tree_class == "other" and len(others) < args.list_other:
            others.append(f"{root[0] or 'port'} {root[1]} -> {len(ends[net_name])} loads")

        span = design.pins.spread([root] + ends[net_name])
        fanout = len(ends[net_name])
        for kind in {design.repeaters[name] for name in counted}:
            entry = spans[kind]
            entry["trees"] += 1
            entry["span"][bucket(span, SPAN_EDGES)] += 1
            entry["fanout"][bucket(fanout, FANOUT_EDGES)] += 1
            entry["spans"].append(span)

    length_note = "routed wire" if routed else "half perimeter of the pins, not routed"
    print(args.def_path)
    print(f"buffers by the bus that they serve, trees and nets that hold them ({length_note})")
    kinds = [kind for kind, _ in KINDS]
    used_layers = [layer for layer in ROUTING_LAYERS
                   if any(row["layers"].get(layer) for row in rows.values())]
    header = (f"{'bus':<28}" + "".join(f"{kind:>10}" for kind in kinds) + f"{'total':>8}{'trees':>7}"
              f"{'nets':>7}{'wire mm':>9}{'tree um':>9}{'net um':>8}")
    if used_layers:
        header += "  " + " ".join(f"{layer:>4}" for layer in used_layers) + "  (% of wire)"
    print(header)
    totals = {kind: 0 for kind in kinds}
    total_row = {"trees": 0, "nets": 0, "wire": 0.0, "longest tree": 0.0, "longest net": 0.0}
    for name in CLASSES:
        row = rows[name]
        buffers = row["buffers"]
        for kind in kinds:
            totals[kind] += buffers[kind]
        for key in ("trees", "nets", "wire"):
            total_row[key] += row[key]
        for key in ("longest tree", "longest net"):
            total_row[key] = max(total_row[key], row[key])
        line = (f"{name:<28}" + "".join(f"{buffers[kind]:>10,}" for kind in kinds)
                + f"{sum(buffers.values()):>8,}{row['trees']:>7,}{row['nets']:>7,}"
                f"{row['wire'] / 1000:>9.2f}{row['longest tree']:>9.0f}{row['longest net']:>8.0f}")
        if used_layers:
            layer_total = sum(row["layers"].values()) or 1.0
            line += "  " + " ".join(f"{100 * row['layers'].get(layer, 0.0) / layer_total:>4.0f}"
                                    for layer in used_layers)
        print(line)
    print(f"{'all':<28}" + "".join(f"{totals[kind]:>10,}" for kind in kinds)
          + f"{sum(totals.values()):>8,}{total_row['trees']:>7,}{total_row['nets']:>7,}"
          f"{total_row['wire'] / 1000:>9.2f}{total_row['longest tree']:>9.0f}{total_row['longest net']:>8.0f}")

    print()
    print("trees by their span (half perimeter of driver and loads, um) and by their loads")
    span_labels = [f"<={edge}" for edge in SPAN_EDGES] + [f">{SPAN_EDGES[-1]}"]
    fanout_labels = [f"<={edge}" for edge in FANOUT_EDGES] + [f">{FANOUT_EDGES[-1]}"]
    print(f"{'buffers':<12}{'trees':>7}{'median':>8}" + "".join(f"{label:>7}" for label in span_labels)
          + "   loads" + "".join(f"{label:>7}" for label in fanout_labels))
    for kind in kinds:
        entry = spans[kind]
        median = statistics.median(entry["spans"]) if entry["spans"] else 0.0
        print(f"{kind:<12}{entry['trees']:>7,}{median:>8.0f}" + "".join(f"{count:>7,}" for count in entry["span"])
              + "        " + "".join(f"{count:>7,}" for count in entry["fanout"]))
    for line in others:
        print(f"  other: {line}")

    found = sum(1 for kind in design.repeaters.values() if kind != "hold")
    placed = sum(totals.values())
    if placed != found:
        print(f"repeater table: FAIL, {found} repair and port buffers in the layout, {placed} classed")
        return 1
    print(f"repeater table: pass, {placed} buffers classed, {rows['other']['trees']} trees of class other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
