#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEGMENTS = 16


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.sequential = False
        self.area = 0.0
        self.capacitance = {}
        self.max_capacitance = {}

    def combinational(self):
        return not self.sequential and all(code is not None for code in self.compiled.values())


def is_output(cell, pin):
    return pin in cell.outputs or re.sub(r"\[\d+\]$", "", pin) in cell.outputs


def compile_function(text):
    if text is None:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def verilog_function(text, names):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: names[match.group(1)], expression)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and pin is None:
                    cell.area = float(match.group(1))
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"\s*(max_capacitance|capacitance)\s*:\s*([\d.]+)", line)
                if match and pin is not None:
                    table = cell.max_capacitance if match.group(1) == "max_capacitance" \
                        else cell.capacitance
                    table.setdefault(pin, float(match.group(2)))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                match = re.match(r"\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell.sequential = True
                    cell.state = (match.group(2), match.group(3))
                    continue
                match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = match.group(1)
                    continue
                match = re.match(r"\s*clocked_on\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.clock = match.group(1)
    for cell in cells.values():
        cell.compiled = {pin: compile_function(text) for pin, text in cell.outputs.items()}
    return cells


# netlists

class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.insts = {}          # name -> master
        self.places = {}         # name -> (status, x, y)
        self.pins = {}           # (inst, pin) -> net
        self.ports = {}          # name -> (direction, net)
        self.units = 1000

    def build(self):
        self.driver = {}
        self.loads = defaultdict(set)
        for (inst, pin), net in self.pins.items():
            if is_output(self.cell(inst), pin):
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].add((inst, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", name)
            else:
                self.loads[net].add(("", name))

    def cell(self, inst):
        return self.cells[self.insts[inst]]

    def gate(self, net):
        """The combinational gate that drives net, or None."""
        source = self.driver.get(net)
        if source is None or source[0] == "":
            return None
        if not self.cell(source[0]).combinational() or not self.cell(source[0]).inputs:
            return None
        return source[0]

    def fanin(self, inst):
        return [self.pins.get((inst, pin)) for pin in self.cell(inst).inputs]

    def connect(self, inst, pin, net):
        old = self.pins.get((inst, pin))
        if old is not None:
            self.loads[old].discard((inst, pin))
        self.pins[(inst, pin)] = net
        self.loads[net].add((inst, pin))


def plain(name):
    return name.replace("\\", "").strip()


def tcl_list(line):
    fields = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        fields.append(match.group(1) if match.group(1) is not None else match.group(2))
    return fields


def read_dump(path, cells):
    netlist = Netlist(cells)
    with open(path) as handle:
        for line in handle:
            fields = tcl_list(line)
            if not fields:
                continue
            if fields[0] == "units":
                netlist.units = int(fields[1])
            elif fields[0] == "inst":
                netlist.insts[fields[1]] = fields[2]
                netlist.places[fields[1]] = (fields[3], int(fields[4]), int(fields[5]))
            elif fields[0] == "pin":
                netlist.pins[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2], fields[3])
    netlist.build()
    return netlist


def read_verilog(path, cells):
    netlist = Netlist(cells)
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for kind, width, names in re.findall(
            r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (kind.upper(), f"{name}[{bit}]")
            else:
                netlist.ports[name] = (kind.upper(), name)
    for master, inst, body in re.findall(
            identifier + r"\s+" + identifier + r"\s*\((\s*\..*?)\);", text, flags=re.S):
        if master not in cells:
            continue
        inst = plain(inst)
        netlist.insts[inst] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    netlist.pins[(inst, f"{pin}[{index}]")] = bit
            elif net:
                netlist.pins[(inst, pin)] = plain(net)
    for left, right in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", text):
        sys.exit(f"eco_patch: assign {left} = {right} is not handled")
    netlist.build()
    return netlist


# signatures

def variable(name, salt):
    """Random bits in segments of different bias, as uniform bits alone rarely carry through a
    long adder."""
    generator = random.Random(salt + name)
    size = WIDTH // SEGMENTS
    value = 0
    for segment in range(SEGMENTS):
        depth = generator.choice((1, 1, 2, 3, 5))
        bits = generator.getrandbits(size)
        conjunction = generator.random() < 0.5
        for _ in range(depth - 1):
            word = generator.getrandbits(size)
            bits = bits & word if conjunction else bits | word
        value |= bits << (segment * size)
    return value


def leaf_name(netlist, net):
    """The name of the free variable behind a net that no gate drives, or None."""
    source = netlist.driver.get(net)
    if source is None:
        return None
    inst, pin = source
    if inst == "":
        return "port " + pin
    cell = netlist.cell(inst)
    if cell.sequential:
        return "reg " + plain(inst)
    if not cell.combinational():
        return f"macro {plain(inst)}/{pin}"
    return None


def register_output(netlist, inst, pin, state):
    cell = netlist.cell(inst)
    local = {cell.state[0]: state, cell.state[1]: MASK ^ state}
    return eval(cell.compiled[pin], {}, {"v": local}) & MASK


def signatures(netlist, held, salt=""):
    values = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = source
            if inst == "":
                values[current] = held.get(pin, variable("port " + pin, salt))
                stack.pop()
                continue
            cell = netlist.cell(inst)
            if cell.sequential:
                values[current] = register_output(netlist, inst, pin,
                                                  variable("reg " + plain(inst), salt))
                stack.pop()
                continue
            if not cell.combinational():
                values[current] = variable(f"macro {plain(inst)}/{pin}", salt)
                stack.pop()
                continue
            inputs = [netlist.pins.get((inst, name)) for name in cell.inputs]
            missing = [name for name in inputs if name is not None and name not in values]
            if missing:
                stack.extend(missing)
                continue
            local = {name: values.get(netlist.pins.get((inst, name)), 0) for name in cell.inputs}
            for output in cell.outputs:
                out_net = netlist.pins.get((inst, output))
                if out_net is not None:
                    values[out_net] = eval(cell.compiled[output], {}, {"v": local}) & MASK
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values


def sinks(netlist):
    """Inputs of registers and macros, and output ports, keyed by their names."""
    result = {}
    for (inst, pin), net in netlist.pins.items():
        cell = netlist.cell(inst)
        if is_output(cell, pin) or pin == cell.clock or pin in ("SE", "SI", "clk"):
            continue
        if not cell.combinational():
            result[(plain(inst), pin)] = (inst, pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            result[("", name)] = ("", name)
    return result


def sink_net(netlist, key):
    inst, pin = key
    if inst == "":
        return netlist.ports[pin][1]
    return netlist.pins.get((inst, pin))


def cone(netlist, start):
    """Nets in the combinational fan-in of start with their distance from it."""
    distance = {start: 0}
    frontier = [start]
    while frontier:
        following = []
        for net in frontier:
            gate = netlist.gate(net)
            if gate is None:
                continue
            for input_net in netlist.fanin(gate):
                if input_net is not None and input_net not in distance:
                    distance[input_net] = distance[net] + 1
                    following.append(input_net)
        frontier = following
    return distance


def fanout(netlist, start):
    """Nets in the combinational fan-out of start, start excluded."""
    seen = set()
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for inst, _ in netlist.loads.get(net, ()):
            if inst == "" or not netlist.cell(inst).combinational():
                continue
            for pin in netlist.cell(inst).outputs:
                output = netlist.pins.get((inst, pin))
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append(output)
    return seen


# cell choice for a patch gate

def cell_table(cells):
    """Single-output gates of up to three inputs, the smallest of each function and pin order."""
    table = {}
    for cell in cells.values():
        if not cell.combinational() or len(cell.outputs) != 1 or not 1 <= len(cell.inputs) <= 3:
            continue
        if not cell.name.endswith("_L"):
            continue
        code = next(iter(cell.compiled.values()))
        count = len(cell.inputs)
        for order in itertools.permutations(cell.inputs):
            truth = 0
            for row in range(1 << count):
                local = {pin: (row >> index) & 1 for index, pin in enumerate(order)}
                if eval(code, {}, {"v": local}) & 1:
                    truth |= 1 << row
            key = (count, truth)
            if key not in table or cell.area < table[key][0].area:
                table[key] = (cell, order)
    return table


# patch

class Patch:
    def __init__(self, base, new, values, skip, banned, spares):
        self.base = base
        self.banned = banned
        self.spares = spares
        self.new = new
        self.base_values = dict(values[0])
        self.new_values = values[1]
        self.table = cell_table(base.cells)
        self.created = []        # (inst, master)
        self.new_nets = []
        self.connections = []    # (inst, pin, net) in the order made
        self.claims = []         # (base net, new net, inverted, choice) for the proof
        self.serial = 0
        self.origin = {}         # new cell -> changed inputs of its cut
        self.group = ()

        base_sinks = {key: value for key, value in sinks(base).items() if value[0] not in spares}
        new_sinks = sinks(new)
        missing = sorted(set(new_sinks) - set(base_sinks))
        extra = sorted(set(base_sinks) - set(new_sinks))
        for key in missing[:20]:
            print(f"eco_patch: new sink {key[0]}/{key[1]} is not in the database")
        for key in extra[:20]:
            print(f"eco_patch: sink {key[0]}/{key[1]} of the database is gone")
        if missing or extra:
            sys.exit("eco_patch: registers, macros or ports differ; new flops are not supported")
        for key in list(new_sinks):
            if key[0] == "" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in skip):
                del new_sinks[key]
                del base_sinks[key]
        self.base_sinks = base_sinks
        self.new_sinks = new_sinks
        self.changed = sorted(key for key in new_sinks if self.sink_differs(key))

    def sink_differs(self, key):
        new_net = sink_net(self.new, self.new_sinks[key])
        if new_net is None:
            return False
        return self.base_values.get(sink_net(self.base, self.base_sinks[key])) != \
            self.new_values[new_net]

    def name(self, prefix):
        while True:
            self.serial += 1
            candidate = f"eco_{prefix}_{self.serial}"
            if candidate not in self.base.insts and candidate not in self.base.driver \
                    and candidate not in self.base.loads:
                return candidate

    def connect(self, inst, pin, net):
        self.base.connect(inst, pin, net)
        self.connections.append((inst, pin, net))

    def add_cell(self, master, output_pin):
        name = self.name("cell")
        net = self.name("net")
        self.base.insts[name] = master
        self.created.append((name, master))
        self.origin[name] = self.group
        self.new_nets.append(net)
        self.base.pins[(name, output_pin)] = net
        self.base.driver[net] = (name, output_pin)
        self.connections.append((name, output_pin, net))
        return name, net

    # cuts

    def find_cuts(self):
        """Pairs of an old net and a new function such that the changed sinks reached from the
        old net take their new values when it carries the new function. Nets that also reach
        an unchanged sink are never cut."""
        base = self.base
        changed = set(self.changed)
        shared = set()
        for key in self.base_sinks:
            if key not in changed:
                shared |= set(cone(base, sink_net(base, self.base_sinks[key])))
        reach = defaultdict(set)
        for key in self.changed:
            for net in cone(base, sink_net(base, self.base_sinks[key])):
                reach[net].add(key)

        cuts = []
        covered = set()
        for key in self.changed:
            if key in covered:
                continue
            start = sink_net(base, self.base_sinks[key])
            near = cone(base, start)
            groups = defaultdict(list)
            for net, distance in near.items():
                if net not in shared and base.driver.get(net) is not None:
                    groups[frozenset(reach[net])].append((distance, net))
            new_start = sink_net(self.new, self.new_sinks[key])
            differs = self.base_values[start] ^ self.new_values[new_start]
            options = {}
            for net in cone(self.new, new_start):
                value = self.new_values[net]
                options.setdefault(value, (net, False))
                options.setdefault(MASK ^ value, (net, True))
            found = None
            for group in sorted(groups, key=lambda group: (-len(group), sorted(group))):
                if group & covered:
                    continue
                # among cuts of equal cost the one farthest up is taken, so that hold buffers
                # in front of the registers stay
                for distance, net in sorted(groups[group])[:6]:
                    region = fanout(base, net)
                    old = self.base_values[net]
                    for value, (new_net, inverted) in options.items():
                        # where the input differs, the cut must differ too
                        if differs & ~(value ^ old) & MASK:
                            continue
                        if ("cut", net, new_net, inverted) in self.banned:
                            continue
                        if self.substitutes(net, value, region, [key]) and \
                                self.substitutes(net, value, region, sorted(group)):
                            cost = (self.cost(net, value, region, inverted), -distance)
                            if cost[0] is not None and (found is None or cost < found[0]):
                                found = (cost, net, new_net, inverted, group)
                if found:
                    break
            if found is None:
                sys.exit(f"eco_patch: no cut found for {key[0]}/{key[1]}")
            _, net, new_net, inverted, group = found
            cuts.append((net, new_net, inverted, group))
            covered |= group
        return cuts

    def substitutes(self, cut, value, region, keys):
        base = self.base
        values = {cut: value}

        def evaluate(net):
            if net in values:
                return values[net]
            if net not in region:
                return self.base_values.get(net, 0)
            inst = base.gate(net)
            cell = base.cell(inst)
            local = {pin: evaluate(base.pins.get((inst, pin))) for pin in cell.inputs}
            pin = base.driver[net][1]
            values[net] = eval(cell.compiled[pin], {}, {"v": local}) & MASK
            return values[net]

        for key in keys:
            target = self.new_values[sink_net(self.new, self.new_sinks[key])]
            if evaluate(sink_net(base, self.base_sinks[key])) != target:
                return False
        return True

    def cost(self, net, value, region, inverted):
        """Cells that one cut needs: none for a rewired input or an existing net, one for a
        single gate, more for a copy, which takes the new function only in its own polarity."""
        if self.rewire(net, value, region, apply=False):
            return 0
        if self.existing(net, value, region) is not None:
            return 0
        if self.single_gate(net, value, region, apply=False):
            return 1
        return None if inverted else 10

    # ways to carry a new function

    def existing(self, cut, value, region):
        for net in self.by_value.get(value, ()):
            if net not in region and net not in self.tainted and \
                    ("existing", cut, net) not in self.banned:
                return net
        return None

    def rewire(self, net, value, region, apply=True):
        """One input of the gate behind net moved to an existing net, so that net carries value."""
        base = self.base
        inst = base.gate(net)
        if inst is None:
            return False
        cell = base.cell(inst)
        output = base.driver[net][1]
        local = {pin: self.base_values.get(base.pins.get((inst, pin)), 0) for pin in cell.inputs}
        for pin in cell.inputs:
            low = eval(cell.compiled[output], {}, {"v": dict(local, **{pin: 0})}) & MASK
            high = eval(cell.compiled[output], {}, {"v": dict(local, **{pin: MASK})}) & MASK
            sensitive = low ^ high
            if (low ^ value) & ~sensitive & MASK:
                continue
            wanted = (value ^ low) & sensitive
            if sensitive == MASK:
                found = self.by_value.get(wanted, ())
            else:
                # Nets that agree only where the pin matters are often wrong under rare
                # values (a long carry), so the one nearest the whole function is tried first.
                found = [(bin(bits ^ value).count("1"), candidate)
                         for bits, nets in self.by_value.items()
                         if (bits ^ wanted) & sensitive == 0 for candidate in nets]
                found = [candidate for _, candidate in sorted(found)]
            for candidate in found:
                if candidate in region or candidate in self.tainted or candidate == net:
                    continue
                if ("rewire", net, candidate) in self.banned:
                    continue
                if apply:
                    self.connect(inst, pin, candidate)
                    self.choice = ("rewire", net, candidate)
                return True
        return False

    def single_gate(self, net, value, region, apply=True):
        """A new gate of up to three inputs, taken from the nets around the old logic."""
        base = self.base
        if ("gate", net) in self.banned:
            return None
        pool = [net]
        for other, distance in sorted(cone(base, net).items(), key=lambda item: item[1]):
            if other != net and other not in self.tainted and other in base.driver \
                    and self.base_values.get(other) not in (0, MASK):
                pool.append(other)
            if len(pool) >= 24:
                break
        seen = set()
        pool = [other for other in pool
                if self.base_values[other] not in seen and not seen.add(self.base_values[other])]
        for count in (1, 2, 3):
            for inputs in itertools.combinations(pool, count):
                truth = 0
                fits = True
                for row in range(1 << count):
                    term = MASK
                    for index, other in enumerate(inputs):
                        bits = self.base_values[other]
                        term &= bits if row >> index & 1 else MASK ^ bits
                    if not term:
                        continue
                    part = value & term
                    if part == term:
                        truth |= 1 << row
                    elif part:
                        fits = False
                        break
                if not fits:
                    continue
                choice = self.pick(count, truth, inputs)
                if choice is None:
                    continue
                if apply:
                    cell, order = choice
                    inst, output = self.add_cell(cell.name, next(iter(cell.outputs)))
                    for pin, other in zip(order, inputs):
                        self.connect(inst, pin, other)
                    self.base_values[output] = value
                    return output
                return True
        return None

    def pick(self, count, truth, inputs):
        """The smallest cell that matches truth on the input rows that occur."""
        occurs = 0
        for row in range(1 << count):
            term = MASK
            for index, other in enumerate(inputs):
                bits = self.base_values[other]
                term &= bits if row >> index & 1 else MASK ^ bits
            if term:
                occurs |= 1 << row
        best = None
        for (size, table_truth), (cell, order) in self.table.items():
            if size == count and (table_truth ^ truth) & occurs == 0:
                if best is None or cell.area < best[0].area:
                    best = (cell, order)
        return best

    def copy(self, new_net, region, made):
        """The gates of new_net copied from the new netlist, reusing every existing net of the
        same function."""
        value = self.new_values[new_net]
        existing = self.existing(new_net, value, region)
        if existing is not None:
            self.claims.append((existing, new_net, False, ("existing", new_net, existing)))
            return existing
        if new_net in made:
            return made[new_net]
        inst = self.new.gate(new_net)
        if inst is None:
            sys.exit(f"eco_patch: no way to build net {new_net}")
        cell = self.new.cell(inst)
        if len(cell.outputs) != 1:
            sys.exit(f"eco_patch: net {new_net} comes from a cell of several outputs")
        name, output = self.add_cell(cell.name, next(iter(cell.outputs)))
        made[new_net] = output
        for pin in cell.inputs:
            self.connect(name, pin, self.copy(self.new.pins[(inst, pin)], region, made))
        self.base_values[output] = value
        return output

    def carry(self, cut, new_net, inverted):
        """Puts the new function on the loads of cut, in the cheapest way found."""
        base = self.base
        value = self.new_values[new_net] ^ (MASK if inverted else 0)
        region = fanout(base, cut)
        if not self.reaches_scan_input(cut) and self.rewire(cut, value, region):
            self.claims.append((cut, new_net, inverted, self.choice))
            return "rewired"
        carrier = self.existing(cut, value, region)
        how = "moved to an existing net"
        choice = ("existing", cut, carrier)
        if carrier is None:
            carrier = self.single_gate(cut, value, region)
            how = "one new gate"
            choice = ("gate", cut)
        if carrier is None:
            if inverted:
                sys.exit(f"eco_patch: cut {cut} needs the inverse of {new_net}")
            carrier = self.copy(new_net, region, {})
            how = "copied"
            choice = None
        self.claims.append((carrier, new_net, inverted, choice))
        for inst, pin in self.functional_loads(cut):
            if inst == base.driver[carrier][0]:
                continue
            self.connect(inst, pin, carrier)
        return how

    def functional_loads(self, net):
        """Loads of net that the function reads. A scan input shifts the base value whatever
        the change does, so a repair buffer that also feeds a scan input keeps its input, and
        its other loads move instead."""
        base = self.base
        loads = []
        for inst, pin in sorted(base.loads[net]):
            if inst == "" or pin in ("SI", "SE"):
                continue
            cell = base.cell(inst)
            output = None
            if cell.name.startswith("BUF") and len(cell.outputs) == 1:
                output = base.pins.get((inst, next(iter(cell.outputs))))
            if output is not None and self.reaches_scan_input(output):
                loads.extend(self.functional_loads(output))
            else:
                loads.append((inst, pin))
        return loads

    def reaches_scan_input(self, net):
        base = self.base
        for inst, pin in base.loads.get(net, ()):
            if pin == "SI":
                return True
            if inst == "":
                continue
            cell = base.cell(inst)
            if cell.name.startswith("BUF") and len(cell.outputs) == 1:
                output = base.pins.get((inst, next(iter(cell.outputs))))
                if output is not None and self.reaches_scan_input(output):
                    return True
        return False

    def run(self):
        self.tainted = set()
        self.by_value = defaultdict(list)
        for net, value in self.base_values.items():
            if net in self.base.driver and self.base.driver[net][0] not in self.spares:
                self.by_value[value].append(net)
        cuts = self.find_cuts()
        for net, _, _, _ in cuts:
            self.tainted |= fanout(self.base, net)
        report = []
        for net, new_net, inverted, group in cuts:
            self.group = group
            how = self.carry(net, new_net, inverted)
            report.append((net, new_net, inverted, group, how))
        return report

    def sweep(self, live):
        """Gates that had loads before and lost them all, removed until none is left."""
        base = self.base
        removed = []
        changed = True
        while changed:
            changed = False
            for inst in list(base.insts):
                if inst not in live or not base.cell(inst).combinational():
                    continue
                outputs = [base.pins.get((inst, pin)) for pin in base.cell(inst).outputs]
                if any(net is not None and base.loads[net] for net in outputs):
                    continue
                for pin in base.cell(inst).inputs:
                    net = base.pins.pop((inst, pin), None)
                    if net is not None:
                        base.loads[net].discard((inst, pin))
                for pin in base.cell(inst).outputs:
                    net = base.pins.pop((inst, pin), None)
                    if net is not None:
                        base.driver.pop(net, None)
                del base.insts[inst]
                removed.append(inst)
                changed = True
        return removed


def live_gates(netlist):
    live = set()
    for inst in netlist.insts:
        cell = netlist.cell(inst)
        if cell.combinational() and any(netlist.loads.get(netlist.pins.get((inst, pin)))
                                        for pin in cell.outputs):
            live.add(inst)
    return live


# proof

def cone_verilog(netlist, roots, prefix, leaves, held, lines):
    """Assignments for the cones of roots, with free variables shared through leaves."""
    seen = set()
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            lines.append(f"  assign {wire(net)} = 1'b0;")
            continue
        inst, pin = source
        if inst == "" and pin in held:
            lines.append(f"  assign {wire(net)} = 1'b{1 if held[pin] else 0};")
            continue
        leaf = leaf_name(netlist, net)
        if leaf is not None:
            variable_name = leaves.setdefault(leaf, f"leaf{len(leaves)}")
            if inst and netlist.cell(inst).sequential:
                cell = netlist.cell(inst)
                local = {cell.state[0]: variable_name, cell.state[1]: f"(~{variable_name})"}
                lines.append(f"  assign {wire(net)} = {verilog_function(cell.outputs[pin], local)};")
            else:
                lines.append(f"  assign {wire(net)} = {variable_name};")
            continue
        cell = netlist.cell(inst)
        local = {}
        for input_pin in cell.inputs:
            input_net = netlist.pins.get((inst, input_pin))
            if input_net is None:
                local[input_pin] = "1'b0"
            else:
                local[input_pin] = wire(input_net)
                stack.append(input_net)
        lines.append(f"  assign {wire(net)} = {verilog_function(cell.outputs[pin], local)};")
    return names


def prove(base, new, claims, held, work):
    """Every claim (base net, new net, inverted) proved over free register, macro and port
    values with Yosys' SAT solver; returns the claims that do not hold."""
    if not claims:
        return []
    leaves = {}
    lines = []
    base_names = cone_verilog(base, [claim[0] for claim in claims], "b", leaves, held, lines)
    new_names = cone_verilog(new, [claim[1] for claim in claims], "n", leaves, held, lines)
    body = [f"  assign differs[{index}] = {base_names[b]} ^ {new_names[n]} ^ 1'b{int(inverted)};"
            for index, (b, n, inverted) in enumerate(claims)]
    ports = ", ".join(sorted(leaves.values()))
    with open(os.path.join(work, "claims.v"), "w") as handle:
        handle.write(f"module claims({ports}, differs);\n")
        for name in sorted(leaves.values()):
            handle.write(f"  input {name};\n")
        handle.write(f"  output [{len(claims) - 1}:0] differs;\n")
        for name in list(base_names.values()) + list(new_names.values()):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines + body))
        handle.write("\nendmodule\n")
    script = (f"read_verilog {work}/claims.v; hierarchy -top claims; opt_clean; "
              f"sat -prove differs {len(claims)}'b0 -show differs -verify")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(os.path.join(work, "claims.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS" in result.stdout:
        return []
    match = re.search(r"\\differs\s+\S+\s+\S+\s+([01]+)", result.stdout)
    if match is None:
        sys.exit(f"eco_patch: the proof did not run, see {work}/claims.log")
    bits = match.group(1)[::-1]
    failed = [claim for index, claim in enumerate(claims) if bits[index] == "1"]
    if not failed:
        sys.exit(f"eco_patch: the proof failed without a differing claim, see {work}/claims.log")
    return failed


def place(base, created):
    """Each new cell at the mean place of the placed cells on its nets."""
    places = {inst: (x, y) for inst, (status, x, y) in base.places.items()}
    nets_of = defaultdict(list)
    for (owner, pin), net in base.pins.items():
        nets_of[owner].append(net)
    for _ in range(4):
        for inst in created:
            points = []
            for net in nets_of[inst]:
                members = list(base.loads[net])
                if net in base.driver:
                    members.append(base.driver[net])
                for other, _ in members:
                    if other and other != inst and other in places:
                        points.append(places[other])
            if points:
                places[inst] = (sum(p[0] for p in points) // len(points),
                                sum(p[1] for p in points) // len(points))
    return {inst: places.get(inst, (0, 0)) for inst in created}


# spares

# signal wire capacitance of the kit's RC settings (fF/um)
WIRE_CAPACITANCE = 0.173

# Functions of the patch built from the spare mix. A step is a master and its pins, each on an
# input of the function, on the output of an earlier step (@0, @1, ...) or left on the tie net.
DECOMPOSITIONS = {
    "OAI21": [
        [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
        [("AOI22x1", {"A1": "A1", "A2": "B", "B1": "A2", "B2": "B"})],
        [("NOR2x1", {"A": "A1", "B": "A2"}), ("INVx1", {"A": "@0"}),
         ("NAND2x1", {"A": "@1", "B": "B"})],
    ],
    "OR2": [
        [("AO22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
        [("NOR2x1", {"A": "A", "B": "B"}), ("INVx1", {"A": "@0"})],
        [("INVx1", {"A": "A"}), ("INVx1", {"A": "B"}), ("NAND2x1", {"A": "@0", "B": "@1"})],
    ],
    "OA21": [
        [("AO22x1", {"A1": "A1", "A2": "B", "B1": "A2", "B2": "B"})],
        [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"}), ("INVx1", {"A": "@0"})],
        [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}), ("INVx1", {"A": "@0"})],
        [("NOR2x1", {"A": "A1", "B": "A2"}), ("INVx1", {"A": "B"}),
         ("NOR2x1", {"A": "@0", "B": "@1"})],
    ],
    "AND2": [
        [("AO22x1", {"A1": "A", "A2": "B"})],
        [("NAND2x1", {"A": "A", "B": "B"}), ("INVx1", {"A": "@0"})],
    ],
    "NAND2": [
        [("AOI21x1", {"A1": "A", "A2": "B"})],
        [("OAI22x1", {"A1": "A", "B1": "B"})],
    ],
    "NOR2": [
        [("AOI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
        [("AO22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}), ("INVx1", {"A": "@0"})],
    ],
    "INV": [
        [("NOR2x1", {"A": "A"})],
        [("AOI21x1", {"B": "A"})],
    ],
    "BUF": [
        [("AO22x1", {"A1": "A", "A2": "A"})],
        [("XOR2x1", {"A": "A"})],
    ],
}
BUFFERS = ("BUFx4", "BUFx2")


def function_kind(master):
    match = re.match(r"([A-Z]+\d*)x", master)
    return match.group(1) if match else master


def full_master(cells, short, like):
    """The kit's name of a spare kind, with the suffix of a cell of the same library."""
    suffix = like[like.index("_"):] if "_" in like else ""
    name = short + suffix
    if name not in cells:
        sys.exit(f"eco_patch: no cell {name} in the Liberty files")
    return name


def truth_rows(count):
    return [[(row >> index) & 1 for index in range(count)] for row in range(1 << count)]


def decomposition_fits(cells, master, steps):
    """Checks a table entry against the Liberty function of the cell that it stands for."""
    cell = cells[master]
    output = next(iter(cell.outputs))
    for row in truth_rows(len(cell.inputs)):
        local = dict(zip(cell.inputs, row))
        wanted = eval(cell.compiled[output], {}, {"v": local}) & 1
        results = []
        for short, pins in steps:
            step = cells[full_master(cells, short, master)]
            values = {pin: 0 for pin in step.inputs}
            for pin, source in pins.items():
                values[pin] = results[int(source[1:])] if source.startswith("@") else local[source]
            results.append(eval(step.compiled[next(iter(step.outputs))], {}, {"v": values}) & 1)
        if results[-1] != wanted:
            return False
    return True


class SpareMap:
    """New functions of the patch on free spare cells, and removed gates held with tied inputs."""

    def __init__(self, base, spares, max_distance, decompose):
        self.base = base
        self.limit = max_distance
        self.decompose = decompose
        self.tie_net = {}
        for name in spares:
            if name.endswith("_tie"):
                output = next(iter(base.cell(name).outputs))
                self.tie_net[name[:-len("_tie")]] = base.pins[(name, output)]
        self.cluster = {}
        for name in spares:
            for cluster in self.tie_net:
                if name.startswith(cluster + "_"):
                    self.cluster[name] = cluster
        members = defaultdict(list)
        for name, cluster in self.cluster.items():
            members[cluster].append(self.point(name))
        self.centre = {cluster: (sum(x for x, _ in points) / len(points),
                                 sum(y for _, y in points) / len(points))
                       for cluster, points in members.items()}
        self.start_free = [name for name in sorted(self.cluster) if self.is_free(name)]
        self.free = list(self.start_free)
        self.rows = []
        self.failures = []
        self.held = []
        self.planned = {}

    def point(self, inst):
        if inst not in self.base.places:
            return self.planned[inst]
        _, x, y = self.base.places[inst]
        return x / self.base.units, y / self.base.units

    def is_free(self, name):
        base = self.base
        cell = base.cell(name)
        if not cell.combinational() or not cell.inputs:
            return False
        tie = self.tie_net[self.cluster[name]]
        if any(base.pins.get((name, pin)) not in (None, tie) for pin in cell.inputs):
            return False
        return not any(base.loads.get(base.pins.get((name, pin))) for pin in cell.outputs)

    def nearest(self, point, master, cluster=None):
        best = None
        for name in self.free:
            if self.base.insts[name] != master or (cluster and self.cluster[name] != cluster):
                continue
            x, y = self.point(name)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        return best

    def take(self, spare, pins):
        """Puts the spare's pins on the nets given; the others stay on the tie net."""
        self.free.remove(spare)
        for pin, net in pins.items():
            self.base.pins[(spare, pin)] = net

    def drop(self, inst):
        for key in [key for key in self.base.pins if key[0] == inst]:
            del self.base.pins[key]
        del self.base.insts[inst]

    def run(self, created, places, levels, removed, start):
        base = self.base
        cells = base.cells
        self.planned = places
        pending = list(created)
        while pending:
            best = None
            for inst in pending:
                found = self.nearest(places[inst], base.insts[inst])
                if found and found[0] <= self.limit and (best is None or found[0] < best[0]):
                    best = (found[0], inst, found[1])
            if best is None:
                break
            distance, inst, spare = best
            pending.remove(inst)
            pins = {pin: net for (owner, pin), net in base.pins.items() if owner == inst}
            output = pins[next(iter(base.cell(inst).outputs))]
            self.rows.append({"net": output, "master": base.insts[inst], "level": levels[inst],
                              "place": places[inst], "spares": [spare], "driver": spare,
                              "distance": distance,
                              "decomposition": "", "buffer": ""})
            self.drop(inst)
            self.take(spare, pins)

        for inst in pending:
            master = base.insts[inst]
            point = places[inst]
            if not self.decompose:
                self.failures.append(
                    f"level {levels[inst]} has no free {master} within {self.limit:g} um of "
                    f"({point[0]:.1f}, {point[1]:.1f}) for {inst}")
                continue
            choice = self.decomposition(master, point)
            if choice is None:
                self.failures.append(
                    f"no free {master} and no decomposition of it within {self.limit:g} um of "
                    f"({point[0]:.1f}, {point[1]:.1f}) for {inst} (level {levels[inst]})")
                continue
            _, cluster, steps = choice
            cell = base.cell(inst)
            inputs = {pin: base.pins.get((inst, pin)) for pin in cell.inputs}
            output = base.pins[(inst, next(iter(cell.outputs)))]
            self.drop(inst)
            used = []
            outputs = []
            for index, (short, pins) in enumerate(steps):
                step_master = full_master(cells, short, master)
                _, spare = self.nearest(point, step_master, cluster)
                step_output = output if index == len(steps) - 1 else f"{output}_{index}"
                connections = {pin: outputs[int(source[1:])] if source.startswith("@")
                               else inputs[source] for pin, source in pins.items()}
                connections[next(iter(cells[step_master].outputs))] = step_output
                self.take(spare, connections)
                used.append(spare)
                outputs.append(step_output)
            x, y = self.point(used[-1])
            distance = abs(x - point[0]) + abs(y - point[1])
            text = " + ".join(f"{short}({', '.join(f'{pin}={source}' for pin, source in pins.items())})"
                              for short, pins in steps)
            self.rows.append({"net": output, "master": master, "level": levels[inst],
                              "place": point, "spares": used, "driver": used[-1],
                              "distance": distance,
                              "decomposition": text, "buffer": ""})
        base.build()

        for row in self.rows:
            self.buffer(row)

        for inst in removed:
            point = (start.places[inst][1] / base.units, start.places[inst][2] / base.units)
            cluster = min(self.centre, key=lambda name: abs(self.centre[name][0] - point[0]) +
                          abs(self.centre[name][1] - point[1]))
            base.insts[inst] = start.insts[inst]
            for pin in base.cell(inst).inputs:
                if (inst, pin) in start.pins:
                    base.pins[(inst, pin)] = self.tie_net[cluster]
            self.held.append((inst, cluster))
        base.build()

    def decomposition(self, master, point):
        base = self.base
        best = None
        for steps in DECOMPOSITIONS.get(function_kind(master), []):
            if not decomposition_fits(base.cells, master, steps):
                sys.exit(f"eco_patch: the decomposition {steps} is not {master}")
            wanted = defaultdict(int)
            for short, _ in steps:
                wanted[full_master(base.cells, short, master)] += 1
            for cluster, (x, y) in self.centre.items():
                distance = abs(x - point[0]) + abs(y - point[1])
                if distance > self.limit:
                    continue
                have = defaultdict(int)
                for name in self.free:
                    if self.cluster[name] == cluster:
                        have[base.insts[name]] += 1
                if all(have[kind] >= count for kind, count in wanted.items()):
                    key = (distance, len(steps))
                    if best is None or key < best[0]:
                        best = (key, cluster, steps)
        if best is None:
            return None
        return best[0][0], best[1], best[2]

    def buffer(self, row):
        """A spare buffer after the function's spare where the load is more than it may drive."""
        base = self.base
        net = row["net"]
        driver, pin = base.driver[net]
        points = [self.point(driver)]
        load = 0.0
        for inst, load_pin in base.loads[net]:
            if inst:
                load += base.cell(inst).capacitance.get(load_pin, 0.0)
                points.append(self.point(inst))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        load += WIRE_CAPACITANCE * (max(xs) - min(xs) + max(ys) - min(ys))
        row["load"] = load
        # Spares are placed at their smallest size and can't be resized in a metal-only ECO, so
        # one whose pins and wire pass the output's max_capacitance drives its loads through a
        # spare buffer instead.
        if load <= base.cell(driver).max_capacitance.get(pin, float("inf")):
            return
        for short in BUFFERS:
            master = full_master(base.cells, short, base.insts[driver])
            found = self.nearest(self.point(driver), master)
            if found and load <= base.cells[master].max_capacitance.get("Y", float("inf")):
                _, spare = found
                drive = f"{net}_drive"
                base.pins[(driver, pin)] = drive
                self.take(spare, {"A": drive, "Y": net})
                row["buffer"] = spare
                base.build()
                return
        self.failures.append(f"{net} needs a buffer for {load:.1f} fF and no spare buffer is free")

    def write(self, path):
        base = self.base
        with open(path, "w") as handle:
            handle.write(f"functions {len(self.rows)}, max distance {self.limit:g} um\n\n")
            handle.write(f"{'net':14} {'function':22} {'feeds':20} {'place':14} {'spare':24} "
                         f"{'master':22} {'cluster':10} {'um':>6} {'load fF':>8}  "
                         f"buffer; decomposition\n")
            for row in self.rows:
                for index, spare in enumerate(row["spares"]):
                    first = index == 0
                    place = f"{row['place'][0]:.1f} {row['place'][1]:.1f}" if first else ""
                    handle.write(
                        f"{row['net'] if first else '':14} {row['master'] if first else '':22} "
                        f"{row['level'] if first else '':20} {place:14} {spare:24} "
                        f"{base.insts[spare]:22} "
                        f"{self.cluster[spare]:10} "
                        f"{format(row['distance'], '6.1f') if first else '':>6} "
                        f"{format(row.get('load', 0.0), '8.1f') if first else '':>8}  "
                        f"{(row['buffer'] or 'no buffer') if first else ''}"
                        f"{'; ' + row['decomposition'] if first and row['decomposition'] else ''}\n")
            for message in self.failures:
                handle.write(f"failed: {message}\n")
            handle.write("\nclusters\n")
            used = {spare for row in self.rows for spare in row["spares"] + [row["buffer"]] if spare}
            for cluster in sorted(self.centre):
                taken = sorted(name for name in used if self.cluster[name] == cluster)
                left = sorted(name for name in self.free if self.cluster[name] == cluster)
                x, y = self.centre[cluster]
                handle.write(f"  {cluster} at ({x:.1f}, {y:.1f}): used {len(taken)}, "
                             f"free {len(left)}\n")
                if taken:
                    handle.write(f"    used: {' '.join(taken)}\n")
                handle.write(f"    free: {' '.join(name[len(cluster) + 1:] for name in left)}\n")
            handle.write("\nheld in place, inputs tied, output open\n")
            for inst, cluster in self.held:
                handle.write(f"  {inst} {base.insts[inst]} on {self.tie_net[cluster]}\n")
            same = sum(1 for row in self.rows if not row["decomposition"])
            handle.write(
                f"\ntotals: functions {len(self.rows)}, on a spare of their own kind {same}, "
                f"decomposed {len(self.rows) - same}, buffers "
                f"{sum(1 for row in self.rows if row['buffer'])}, spares used {len(used)} of "
                f"{len(self.start_free)}, gates held {len(self.held)}, "
                f"failed {len(self.failures)}\n")


def spare_edits(start, base, path):
    """Net creation, connect and disconnect lines that turn the start database into base."""
    known = set(start.driver) | set(start.loads)
    nets = sorted({net for net in base.pins.values() if net not in known})
    with open(path, "w") as handle:
        for net in nets:
            handle.write(f"net {{{net}}}\n")
        for key in sorted(set(start.pins) - set(base.pins)):
            handle.write(f"disconnect {{{key[0]}}} {key[1]}\n")
        for key in sorted(base.pins):
            if start.pins.get(key) != base.pins[key]:
                if key[0] not in start.insts:
                    sys.exit(f"eco_patch: {key[0]} is not in the database")
                handle.write(f"connect {{{key[0]}}} {key[1]} {{{base.pins[key]}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="cells and connections of the database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="PORT=VALUE held in function mode")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="ports that the layout wires itself (scan outputs)")
    parser.add_argument("--spares", default="spare_c*", help="names of the spare cells")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="um from the place of a function to its spare")
    parser.add_argument("--dry-run", action="store_true",
                        help="check that free spares of the right kinds are near, and edit nothing")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("--spare-map", required=True, help="report of the functions on spares")
    parser.add_argument("--spare-pins", help="level, spare, output pin and cluster of each function")
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--max-cells", type=int, default=200)
    args = parser.parse_args()
    if not args.dry_run and not (args.edits and args.report):
        parser.error("--edits and --report are needed unless --dry-run")

    cells = read_liberty(args.liberty)
    for kind, options in DECOMPOSITIONS.items():
        for master in sorted(name for name in cells
                             if function_kind(name) == kind and name.endswith("_L")):
            for steps in options:
                if not decomposition_fits(cells, master, steps):
                    sys.exit(f"eco_patch: the decomposition {steps} is not {master}")
    held = {}
    for item in args.held:
        port, value = item.split("=")
        held[port] = MASK if int(value) else 0
    os.makedirs(args.work, exist_ok=True)

    new = read_verilog(args.netlist, cells)
    start = read_dump(args.dump, cells)
    spares = {inst for inst in start.insts
              if fnmatch.fnmatchcase(inst, args.spares) and inst not in new.insts}
    if not spares:
        sys.exit(f"eco_patch: no spare cell matches {args.spares} in {args.dump}")

    # A choice that the proof refutes is barred and the patch is made again from the start. The
    # claims are proved on the netlist with the functions on their spares.
    values = (signatures(start, held), signatures(new, held))
    banned = set()
    for attempt in range(1, 21):
        base = read_dump(args.dump, cells)
        live = live_gates(base)
        patch = Patch(base, new, values, args.skip, banned, spares)
        cuts = patch.run()
        removed = patch.sweep(live)
        created = [inst for inst, _ in patch.created if inst in base.insts]
        base.build()
        masters = {inst: base.insts[inst] for inst in created}

        levels = {}
        for inst in created:
            names = sorted({key[0].split(".")[0] for key in patch.origin[inst]})
            levels[inst] = "+".join(names) or "-"
        mapping = SpareMap(base, spares, args.max_distance, decompose=not args.dry_run)
        places = {inst: (x / base.units, y / base.units)
                  for inst, (x, y) in place(base, created).items()}
        mapping.run(created, places, levels, removed, start)

        claims = list(patch.claims)
        for net, new_net, inverted, group, _ in cuts:
            for key in group:
                claims.append((sink_net(base, patch.base_sinks[key]),
                               sink_net(new, patch.new_sinks[key]), False,
                               ("cut", net, new_net, inverted)))
        failed = prove(base, new, [claim[:3] for claim in claims], held, args.work)
        failed_claims = [claim for claim in claims if claim[:3] in failed]
        print(f"eco_patch: attempt {attempt}, {len(patch.changed)} inputs change, "
              f"{len(cuts)} cuts, {len(created)} new functions, {len(failed)} claims refuted")
        if not failed:
            break
        # a refuted carrier explains the inputs behind it; otherwise the cut itself was wrong
        wrong_carriers = {claim[3] for claim in failed_claims if claim[3] and claim[3][0] != "cut"}
        for claim in failed_claims:
            if claim[3] is None:
                sys.exit(f"eco_patch: a copied net {claim[0]} is refuted")
            if claim[3][0] != "cut" or not wrong_carriers:
                banned.add(claim[3])
    wrong = []
    for salt in ("check a ", "check b "):
        check = signatures(base, held, salt)
        expected = signatures(new, held, salt)
        for key in patch.new_sinks:
            new_net = sink_net(new, patch.new_sinks[key])
            if new_net is not None and \
                    check.get(sink_net(base, patch.base_sinks[key])) != expected[new_net]:
                wrong.append(key)
    wrong = sorted(set(wrong))

    mapping.write(args.spare_map)
    print(open(args.spare_map).read())
    if args.spare_pins:
        with open(args.spare_pins, "w") as handle:
            for row in mapping.rows:
                pin = next(iter(base.cell(row["driver"]).outputs))
                handle.write(f"{row['level']} {row['driver']} {pin} "
                             f"{mapping.cluster[row['driver']]}\n")
    if failed or wrong:
        sys.exit("eco_patch: the edited netlist differs from the new revision")
    if mapping.failures:
        for message in mapping.failures:
            print(f"eco_patch: {message}")
        if args.dry_run:
            sys.exit(f"eco_patch: functions without a free spare of their own kind within "
                     f"{args.max_distance:g} um: {len(mapping.failures)}")
        sys.exit("eco_patch: functions left without a spare")
    if len(created) > args.max_cells:
        sys.exit(f"eco_patch: {len(created)} new functions, more than {args.max_cells}")
    if args.dry_run:
        print(f"eco_patch: every function has a free spare of its own kind within "
              f"{args.max_distance:g} um")
        return

    spare_edits(start, base, args.edits)

    rewired = {(inst, pin) for inst, pin, _ in patch.connections if inst in start.insts}
    by_master = defaultdict(int)
    for inst in created:
        by_master[masters[inst]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"changed register and port inputs {len(patch.changed)}\n")
        handle.write(f"cuts {len(cuts)}\n")
        for net, new_net, inverted, group, how in cuts:
            sign = "not " if inverted else ""
            handle.write(f"  {net} <- {sign}{new_net}, {len(group)} inputs, {how}\n")
        handle.write(f"new functions {len(created)}, on spare cells\n")
        for master, count in sorted(by_master.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"gates without load {len(removed)}, held in place with tied inputs\n")
        for inst in removed:
            handle.write(f"  {inst}\n")
        handle.write(f"pins rewired {len(rewired)}\n")
        handle.write(f"claims proved {len(claims) - len(failed)} of {len(claims)}\n")
        handle.write(f"inputs that differ under other values {len(wrong)}\n")
    print(open(args.report).read())

if __name__ == "__main__":
    main()
