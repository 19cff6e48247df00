#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$")
FIELDS = {"arrival": 5, "helper": 3, "node": 6, "leaf": 4, "port": 5, "gate": 3}

# credits and arrivals are dumped to 1 fs
NOISE = 0.0005


def read_session(path):
    session = {"arrival": {}, "helper": {}, "node": {}, "leaf": {}, "port": defaultdict(set), "gate": defaultdict(set)}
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

    # Sign-off counts the port delays from the pin that its helper takes in each corner's own
    # session, so a port's slack with CRPR also depends on the clock path that pin shares with
    # the port's register. One file names one pin for every corner. It is taken among the
    # registers whose arrivals lie within the tolerance of the helper's pins, first by the
    # reconvergence credit that it loses against the helper's pin on any output port register,
    # then by how near its arrivals lie. The timer gives an input delay with a reference pin no
    # reconvergence credit, so input ports move with the arrivals alone.
    references = {}
    arrival_lines = [f"{'clock':<12} {'corner':<6} {'mean_ps':>10} {'helper_ps':>10} {'reference_ps':>13} "
                     f"{'latest_ps':>10}"]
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

        # A register behind a clock gate is no candidate: with the gate's enable held, as test mode
        # holds it, a timer may pass no rising edge through the gate and leave the ports untimed.
        # The reference must lie within the tolerance at both edges in every corner, or the port
        # budgets move by more than the tolerance against sign-off's.
        free = [pin for pin in pins if not any(tree.gated(pin) for tree in trees.values())]
        if not free:
            sys.exit(f"sdc_reference: every register of {clock} lies behind a clock gate")
        near = [pin for pin in free if gap(pin) <= args.tolerance]
        if not near:
            best = min(free, key=gap)
            sys.exit(f"sdc_reference: no register of {clock} outside the clock gates lies within "
                     f"{args.tolerance} ps of the helper's pins (best {best} at {gap(best):.2f} ps)")
        reference = min(near, key=lambda pin: (max(0.0, round(max(loss(pin).values()), 3)), gap(pin), pin))
        references[clock] = reference
        slow_arrivals = next(iter(corners.values()))["arrival"][clock]
        latest = max(pins, key=lambda pin: sum(slow_arrivals[pin]))
        for corner, session in corners.items():
            arrivals = session["arrival"][clock]
            mean = sum(sum(arrivals[pin]) / 2 for pin in pins) / len(pins)
            arrival_lines.append(f"{clock:<12} {corner:<6} {mean:10.2f} {sum(arrivals[helpers[corner]]) / 2:10.2f} "
                                 f"{sum(arrivals[reference]) / 2:13.2f} {sum(arrivals[latest]) / 2:10.2f}")
        lost = max(loss(reference).values())
        names.append(f"reference {clock} {reference} off the helper's pins by at most {gap(reference):.2f} ps")
        if registers:
            verdict = "no worse than" if lost <= NOISE else f"{lost:.2f} ps worse than"
            names.append(f"credit {clock} on {len(registers)} output port registers {verdict} the helper's pins")
        names.append(f"latest {clock} {latest}")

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

    text = open(args.sdc).read().rstrip("\n").split("\n")
    out, sourced, written = [], 0, []
    for line in text:
        if SOURCE.match(line):
            sourced += 1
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
