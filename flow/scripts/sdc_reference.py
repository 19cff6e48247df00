#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from spare_list import SPARE_NAME

SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$")
FIELDS = {"arrival": 5, "helper": 3, "node": 6, "leaf": 4, "port": 5, "gate": 3, "moved": 3, "held": 2, "open": 2}

# credits and arrivals are dumped to 1 fs
NOISE = 0.0005

# pins or cells on one line of a written case
CHUNK = 16


def read_session(path):
    session = {"arrival": {}, "helper": {}, "node": {}, "leaf": {}, "port": defaultdict(set), "gate": defaultdict(set),
               "moved": {}, "held": set(), "open": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or FIELDS.get(words[0]) != len(words):
                sys.exit(f"sdc_reference: {path}:{number} can't be read: {line.rstrip()}")
            kind, clock = words[0], words[1]
            try:
                if kind == "arrival":
                    session["arrival"].setdefault(clock, {})[words[2]] = (float(words[3]), float(words[4]))
                elif kind == "helper":
                    session["helper"][clock] = words[2]
                elif kind == "node":
                    session["node"].setdefault(clock, {})[words[2]] = (words[3], float(words[4]), float(words[5]))
                elif kind == "leaf":
                    session["leaf"].setdefault(clock, {})[words[2]] = words[3]
                elif kind == "gate":
                    session["gate"][clock].add(words[2])
                elif kind == "moved":
                    session["moved"][words[1]] = words[2]
                elif kind in ("held", "open"):
                    session[kind].add(words[1])
                else:
                    port, direction, clock, pin = words[1:]
                    session["port"][clock].add((port, direction, pin))
            except ValueError:
                sys.exit(f"sdc_reference: {path}:{number} can't be read: {line.rstrip()}")
    if not session["arrival"]:
        sys.exit(f"sdc_reference: {path} holds no arrival")
    return session


class Tree:
    """The clock tree of one clock in one session."""

    def __init__(self, session, clock, name):
        self.nodes = session["node"].get(clock, {})
        self.leaves = session["leaf"].get(clock, {})
        self.gates = session["gate"].get(clock, set())
        self.name = name
        self.paths = {}

    def path(self, pin):
        if pin not in self.paths:
            if pin not in self.leaves:
                sys.exit(f"sdc_reference: {self.name} has no clock path to {pin}")
            nodes, node = [], self.leaves[pin]
            while node != "-":
                if node not in self.nodes or node in nodes:
                    sys.exit(f"sdc_reference: {self.name} breaks the clock path of {pin} at {node}")
                nodes.append(node)
                node = self.nodes[node][0]
            self.paths[pin] = nodes
        return self.paths[pin]

    def gated(self, pin):
        return any(node in self.gates for node in self.path(pin))

    def credit(self, first, second):
        """Late minus early arrival at the last node on both clock paths, which the timer takes back."""
        shared = set(self.path(first))
        for node in self.path(second):
            if node in shared:
                return self.nodes[node][2] - self.nodes[node][1]
        sys.exit(f"sdc_reference: {self.name}: {first} and {second} share no clock path")


def glob(pattern):
    return re.compile(".*".join(map(re.escape, pattern.split("*"))) + "$")


def port_class(port, direction, classes):
    for name, class_direction, patterns in classes:
        if direction == class_direction and any(pattern.match(port) for pattern in patterns):
            return name
    return "others"


def inline_sources(path, seen=()):
    """The lines of a constraint file with each project file that it sources put in its place, so
    that the hand-off SDC stands alone; the helper's source line stays."""
    if path in seen:
        sys.exit(f"sdc_reference: {path} sources itself")
    lines = []
    for line in open(path).read().rstrip("\n").split("\n"):
        match = re.match(r"^\s*source\s+(\S+)\s*$", line)
        if match and not SOURCE.match(line):
            if not os.path.isfile(match.group(1)):
                sys.exit(f"sdc_reference: {path} sources {match.group(1)}, which is missing")
            lines.append(f"# from {match.group(1)}")
            lines.extend(inline_sources(match.group(1), seen + (path,)))
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the signed-off SDC")
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE, one session each")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that the reference's arrivals may lie off the helper's pins")
    parser.add_argument("--class", dest="classes", nargs="+", action="append", default=[],
                        metavar=("NAME DIRECTION", "PATTERN"), help="a port class for the residue")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    classes = []
    for words in args.classes:
        if len(words) < 3 or words[1] not in ("input", "output"):
            sys.exit(f"sdc_reference: --class {' '.join(words)} wants a name, a direction and patterns")
        classes.append((words[0], words[1], [glob(pattern) for pattern in words[2:]]))

    corners = {}
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        corners[corner] = read_session(path)

    # The sessions move a port's case analysis to the pins behind it (shift mode's scan_en), and
    # the hand-off SDC must set the same case itself, as a chip-level session reads it without the
    # flow's scripts. Only then do the registers behind the clock gates get a rising edge there.
    text = inline_sources(args.sdc)
    port_cases = {match.group(2): match.group(1) for match in map(PORT_CASE.match, text) if match}
    moved = next(iter(corners.values()))
    for corner, session in corners.items():
        if (session["moved"], session["held"], session["open"]) != (moved["moved"], moved["held"], moved["open"]):
            sys.exit(f"sdc_reference: the sessions moved the case analysis to other pins at {corner}")
    for port, value in moved["moved"].items():
        if port_cases.get(port) != value:
            sys.exit(f"sdc_reference: {args.sdc} does not hold {port} at {value}, which the sessions moved")
        if not moved["held"]:
            sys.exit(f"sdc_reference: the sessions moved the case of {port} to no pin")
    for name in moved["held"] | moved["open"]:
        if re.search(r"[{}\s]", name):
            sys.exit(f"sdc_reference: {name} can't be written in braces")
    gate_enables_held = port_cases.get("scan_en") == "1" and "scan_en" not in moved["moved"]

    # Sign-off counts the port delays from the pin that its helper takes in each corner's own
    # session, so a port's slack with CRPR also depends on the clock path that pin shares with
    # the port's register. One file names one pin for every corner. It is taken among the
    # registers whose arrivals lie within the tolerance of the helper's pins, those within half
    # of it first, then by the reconvergence credit that it loses against the helper's pin on any
    # output port register, then by how near its arrivals lie. The timer gives an input delay
    # with a reference pin no reconvergence credit, so input ports move with the arrivals alone.
    references = {}
    arrival_lines = [f"{'clock':<12} {'corner':<6} {'mean_ps':>10} {'helper_ps':>10} {'reference_ps':>13} "
                     f"{'latest_ps':>10} {'offset_ps':>10} {'spread_ps':>10} {'helper_spread_ps':>17} "
                     f"{'gap_ps':>7}"]
    names = []
    residue = {}
    clocks = sorted(set.intersection(*(set(session["arrival"]) for session in corners.values())))
    if not clocks:
        sys.exit("sdc_reference: no clock has register arrivals at every corner")
    for clock in clocks:
        pins = sorted(set.intersection(*(set(session["arrival"][clock]) for session in corners.values())))
        trees = {corner: Tree(session, clock, f"{clock} at {corner}") for corner, session in corners.items()}
        helpers, ports = {}, set()
        for corner, session in corners.items():
            if session["helper"].get(clock) not in session["arrival"][clock]:
                sys.exit(f"sdc_reference: the helper named no register of {clock} at {corner}")
            helpers[corner] = session["helper"][clock]
            ports |= session["port"].get(clock, set())
        registers = defaultdict(set)
        for port, direction, pin in ports:
            if direction == "output":
                registers[pin].add(port)

        def gap(pin):
            return max(abs(session["arrival"][clock][pin][edge] - session["arrival"][clock][helpers[corner]][edge])
                       for corner, session in corners.items() for edge in (0, 1))

        # the credit lost on the worst output register, one figure a corner; pins on one tree
        # leaf share every credit
        by_leaf = {}

        def loss(pin):
            leaf = tuple(corners[corner]["leaf"].get(clock, {}).get(pin) for corner in corners)
            if leaf not in by_leaf:
                by_leaf[leaf] = {corner: max([trees[corner].credit(helpers[corner], register)
                                              - trees[corner].credit(pin, register) for register in registers]
                                             or [0.0]) for corner in corners}
            return by_leaf[leaf]

        # Spare flops are never taken. They stand in the spare clusters for a later ECO to use,
        # away from the registers that the port budgets count from.
        spares = {pin for pin in pins if SPARE_NAME.match(pin.rsplit("/", 1)[0])}
        functional = [pin for pin in pins if pin not in spares]
        if not functional:
            sys.exit(f"sdc_reference: every register of {clock} is a spare flop")

        # A register behind a clock gate is a candidate only where the file leaves every gate's
        # enable free. Where it holds scan_en at its port, a timer may pass no rising edge through
        # a gate and leave the ports untimed. The reference must lie within the tolerance at both
        # edges in every corner, or the port budgets move by more than the tolerance against
        # sign-off's.
        free = [pin for pin in functional if not any(tree.gated(pin) for tree in trees.values())]
        allowed = free if gate_enables_held else functional
        if not allowed:
            sys.exit(f"sdc_reference: every register of {clock} lies behind a clock gate, and "
                     f"{args.sdc} holds scan_en at its port")
        near = [pin for pin in allowed if gap(pin) <= args.tolerance]
        if not near:
            best = min(allowed, key=gap)
            where = " outside the clock gates" if gate_enables_held else ""
            sys.exit(f"sdc_reference: no register of {clock}{where} lies within "
                     f"{args.tolerance} ps of the helper's pins (best {best} at {gap(best):.2f} ps)")
        reference = min(near, key=lambda pin: (gap(pin) > args.tolerance / 2,
                                               max(0.0, round(max(loss(pin).values()), 3)), gap(pin), pin))
        references[clock] = reference
        slow_arrivals = next(iter(corners.values()))["arrival"][clock]
        latest = max(pins, key=lambda pin: sum(slow_arrivals[pin]))
        # The gap at an edge is the offset of the reference's midpoint from the helper's plus or
        # minus half the difference of their spreads, early to late.
        for corner, session in corners.items():
            arrivals = session["arrival"][clock]
            mean = sum(sum(arrivals[pin]) / 2 for pin in pins) / len(pins)
            (early, late), (helper_early, helper_late) = arrivals[reference], arrivals[helpers[corner]]
            corner_gap = max(abs(early - helper_early), abs(late - helper_late))
            arrival_lines.append(f"{clock:<12} {corner:<6} {mean:10.2f} {(helper_early + helper_late) / 2:10.2f} "
                                 f"{(early + late) / 2:13.2f} {sum(arrivals[latest]) / 2:10.2f} "
                                 f"{(early + late) / 2 - mean:10.2f} {late - early:10.2f} "
                                 f"{helper_late - helper_early:17.2f} {corner_gap:7.2f}")
        lost = max(loss(reference).values())
        kind = "gated" if reference not in free else "ungated"
        names.append(f"reference {clock} {reference} off the helper's pins by at most {gap(reference):.2f} ps, {kind}")
        best_free = min(free, key=gap) if free else None
        if best_free and best_free != reference:
            names.append(f"ungated {clock} {best_free} at {gap(best_free):.2f} ps")
        if registers:
            verdict = "no worse than" if lost <= NOISE else f"{lost:.2f} ps worse than"
            names.append(f"credit {clock} on {len(registers)} output port registers {verdict} the helper's pins")
        names.append(f"latest {clock} {latest}")
        if spares:
            best_spare = min(sorted(spares), key=gap)
            names.append(f"spares {clock} {len(spares)} spare flops left out, the nearest {best_spare} "
                         f"at {gap(best_spare):.2f} ps")

        # the slack that each port may lose against sign-off, from the arrivals and credits
        for port, direction, pin in sorted(ports):
            name = port_class(port, direction, classes)
            for corner, session in corners.items():
                (early, late), (helper_early, helper_late) = (session["arrival"][clock][reference],
                                                              session["arrival"][clock][helpers[corner]])
                if direction == "input":
                    setup, hold = late - helper_late, helper_early - early
                else:
                    credit = trees[corner].credit(helpers[corner], pin) - trees[corner].credit(reference, pin)
                    setup, hold = helper_early - early + credit, late - helper_late + credit
                for check, value in (("setup", setup), ("hold", hold)):
                    key = (name, corner, check)
                    if value > residue.get(key, (0.0, "-"))[0] + NOISE:
                        residue[key] = (value, port)

    residue_lines = [f"{'class':<16} {'corner':<6} {'setup_ps':>9} {'hold_ps':>9}  worst_port"]
    for name in [name for name, _, _ in classes] + ["others"]:
        for corner in corners:
            setup = residue.get((name, corner, "setup"), (0.0, "-"))
            hold = residue.get((name, corner, "hold"), (0.0, "-"))
            residue_lines.append(f"{name:<16} {corner:<6} {setup[0]:9.2f} {hold[0]:9.2f}  "
                                 f"{max(setup, hold)[1]}")

    out, sourced, written = [], 0, []
    for line in text:
        if SOURCE.match(line):
            sourced += 1
            continue
        case = PORT_CASE.match(line)
        if case and case.group(2) in moved["moved"]:
            port = case.group(2)
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            out.append(f"# The case of {port} is set on the pins that it reaches other than the clock gates' test")
            out.append("# enables, so that every gate passes the rising clock edge, and the gates' checks on their")
            out.append("# test enable are left out. Written from the routed netlist.")
            held, gates = sorted(moved["held"]), sorted(moved["open"])
            for start in range(0, len(held), CHUNK):
                out.append(f"set_case_analysis {case.group(1)} [get_pins {{{' '.join(held[start:start + CHUNK])}}}]")
            for start in range(0, len(gates), CHUNK):
                out.append(f"set_disable_timing -from CLK -to SE [get_cells {{{' '.join(gates[start:start + CHUNK])}}}]")
            continue
        if not re.search(r"mean_arrival|clock_arrival", line):
            out.append(line)
            continue
        match = AT_MEAN.match(line)
        if not match:
            sys.exit(f"sdc_reference: {args.sdc}: no stand-alone form for '{line}'")
        head, clock = match.groups()
        if clock not in references:
            sys.exit(f"sdc_reference: {args.sdc}: no register arrivals of {clock}")
        if re.search(r"[{}]", references[clock]):
            sys.exit(f"sdc_reference: reference pin {references[clock]} can't be written in braces")
        if not written:
            out.append("# each reference is a register clock pin near the mean arrival of the routed tree at "
                       "every corner")
        out.append(f"{head}[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]")
        written.append(clock)
    if sourced != 1 or not written:
        sys.exit(f"sdc_reference: {args.sdc}: expected one source line of the helper and at least one "
                 f"at_mean_arrival")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(arrival_lines) + "\n\n" + "\n".join(names) + "\n\n"
                     "# slack that a port may lose under the hand-off SDC against sign-off, with CRPR\n"
                     + "\n".join(residue_lines) + "\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
