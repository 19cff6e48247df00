#!/usr/bin/env python3
"""Trace the clock pin of every clock gate, register, macro and partition of a gate-level netlist
back to the level's clock ports, through buffers, clock gates and pairs of inverters alone."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>[0-9]+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

# kit cells by role, with the Vt suffix taken off
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R|SRAM)$")
ROLES = [
    ("buffer", re.compile(r"BUFx\d+f?|HB\dxp67")),
    ("inverter", re.compile(r"INVxp?\d+|CKINVDCx\d+(?:p\d+)?")),
    ("clock gate", re.compile(r"ICGx\d+(?:p\d+)?(?:DC)?")),
    ("register", re.compile(r"DFFHQN?x\d|DFFASRHQNx1|SDFHx\d|DHLx\d")),
    ("falling register", re.compile(r"DFFLQN?x\d|SDFLx\d|DLLx\d")),
    ("tie", re.compile(r"TIE(?:HI|LO)x1")),
    ("physical", re.compile(r"DECAPx\d+b?|FILLER(?:xp5)?|TAPCELL(?:_WITH_FILLER)?")),
    ("logic", re.compile(r"(?:A2O1A1|A2O1A1O1|O2A1O1)Ixp\d+|(?:N?AND|N?OR|XN?OR)\dx?p?\d+(?:p\d+)?"
                         r"|(?:AO|OA)I?\d+x?p?\d+|FAx1|HAxp5|MAJI?xp?\d+")),
]
CLOCK_IN = {"clock gate": "CLK", "register": "CLK", "falling register": "CLK"}
SINK_KINDS = ["clock gate", "register", "macro"]


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path} line {line}: unparsed text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or \
                (kind is not None and token[0] not in kind):
            self.fail(f"expected {value or ' or '.join(kind)}")
        self.index += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def number(self):
        return int(self.take(kind=("number",))[1])

    def fail(self, message):
        kind, value, line = self.peek()
        where = f"line {line}" if line > 0 else "end of file"
        raise NetlistError(f"{self.path} {where}: unparsed construct at {value!r}, {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_range(reader):
    reader.take("[")
    high = reader.number()
    reader.take(":")
    low = reader.number()
    reader.take("]")
    return high, low


def read_declaration(reader, module, keyword):
    bits = None
    if reader.peek()[1] == "wire" and keyword != "wire":
        reader.take()
    if reader.peek()[1] == "[":
        bits = read_range(reader)
    while True:
        name = reader.identifier()
        if name in module.ranges and module.ranges[name] != bits:
            reader.fail(f"{name} declared twice with different widths")
        module.ranges[name] = bits
        if keyword != "wire":
            module.ports[name] = keyword
        if reader.peek()[1] == ";":
            reader.take()
            return
        reader.take(",")


def read_expression(reader):
    """Bits of a connection, most significant first: ("net", name, index) or ("constant", value)."""
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            bits += read_expression(reader)
            if reader.peek()[1] == "}":
                reader.take()
                return bits
            reader.take(",")
    if kind == "constant":
        reader.take()
        return constant_bits(value, reader)
    if kind in ("name", "escaped"):
        reader.take()
        if reader.peek()[1] != "[":
            return [("whole", value)]
        reader.take("[")
        high = reader.number()
        if reader.peek()[1] == ":":
            reader.take()
            low = reader.number()
            reader.take("]")
            step = -1 if high >= low else 1
            return [("net", value, index) for index in range(high, low + step, step)]
        reader.take("]")
        return [("net", value, high)]
    reader.fail("expected a net, a constant or a concatenation")


def constant_bits(text, reader):
    width, _, rest = text.replace(" ", "").partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if not width or base not in "bh":
        reader.fail(f"constant {text} without a width or in base {base}")
    if base == "h":
        digits = "".join(character * 4 if character in "xz?" else format(int(character, 16), "04b")
                         for character in digits)
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [("constant", digit) for digit in digits]


def read_instance(reader, module, cell):
    if reader.peek()[1] == "#":
        reader.fail("parameters on a cell")
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.fail("instance array")
    reader.take("(")
    pins = {}
    if reader.peek()[1] != ")":
        while True:
            if reader.peek()[1] != ".":
                reader.fail("connection by position")
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            if pin in pins:
                reader.fail(f"pin {pin} connected twice")
            pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader)
            reader.take(")")
            if reader.peek()[1] == ")":
                break
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append((name, cell, pins))


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("module")
        module = Module(reader.identifier())
        if reader.peek()[1] == "(":
            reader.take()
            while True:
                reader.identifier()
                if reader.peek()[1] == ")":
                    break
                reader.take(",")
            reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            kind, keyword, _ = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                read_declaration(reader, module, keyword)
            elif keyword == "assign":
                reader.take()
                left = read_expression(reader)
                reader.take("=")
                right = read_expression(reader)
                reader.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                reader.take()
                read_instance(reader, module, keyword)
            else:
                reader.fail("expected a declaration, an assign or a cell")
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read_lefs(paths):
    """Signal pins of every LEF macro by name and direction; supply pins are left out."""
    cells = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    cells[macro]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = None
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    del cells[macro][pin]
                    pin = None
                elif words[0] == "END" and words[1] in (macro, pin):
                    if words[1] == macro:
                        macro = None
                    pin = None
    for macro, pins in cells.items():
        for pin, direction in pins.items():
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise NetlistError(f"LEF macro {macro} pin {pin} has no direction")
    return cells


def pin_buses(pins):
    """LEF pins grouped by bus: name to its indices, most significant first, or None for a bit."""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[pin] = None
    return {name: sorted(indices, reverse=True) if indices else None for name, indices in buses.items()}


def role_of(cell, macro_clocks):
    if cell in macro_clocks:
        return "macro"
    match = KIT_SUFFIX.search(cell)
    if not match:
        return None
    base = cell[:match.start()]
    for role, pattern in ROLES:
        if pattern.fullmatch(base):
            return role
    return None


class Design:
    def __init__(self, module, lef_cells, macro_clocks):
        self.module = module
        self.drivers = collections.defaultdict(list)
        self.roles = {}
        self.cells = {}
        self.pins = {}
        self.sinks = []
        self.failures = []
        buses = {}

        for port, direction in module.ports.items():
            for bit in self.expand([("whole", port)]):
                if direction in ("input", "inout"):
                    self.drivers[bit].append(("port", port, bit))

        unknown = collections.OrderedDict()
        for name, cell, pins in module.instances:
            role = role_of(cell, macro_clocks)
            if role is None or cell not in lef_cells:
                unknown.setdefault(cell, []).append(name)
                continue
            if cell not in buses:
                buses[cell] = pin_buses(lef_cells[cell])
            self.roles[name] = role
            self.cells[name] = cell
            connected = {}
            for pin, expression in pins.items():
                if pin not in buses[cell]:
                    raise NetlistError(f"{name} ({cell}) has no pin {pin} in the LEF")
                bits = self.expand(expression)
                indices = buses[cell][pin]
                names = [pin] if indices is None else [f"{pin}[{index}]" for index in indices]
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{name} ({cell}) pin {pin} has {len(names)} bits, "
                                       f"its connection {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    connected[pin_bit] = net
                    if lef_cells[cell][pin_bit] in ("OUTPUT", "INOUT") and net[0] == "net":
                        self.drivers[net].append(("pin", name, pin_bit))
            self.pins[name] = connected
            self.add_sinks(name, cell, role, connected, lef_cells, macro_clocks)

        for cell, names in unknown.items():
            self.failures.append(f"unknown cell {cell}, {counted(len(names), 'instance')} such as {names[0]}")

        for left, right in module.assigns:
            left_bits, right_bits = self.expand(left), self.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target[0] != "net":
                    raise NetlistError("assign to a constant")
                self.drivers[target].append(("assign", source))

    def add_sinks(self, name, cell, role, connected, lef_cells, macro_clocks):
        if role in CLOCK_IN:
            clock_pins = [CLOCK_IN[role]]
        elif role == "macro":
            clock_pins = macro_clocks[cell]
        else:
            return
        for pin in clock_pins:
            if lef_cells[cell].get(pin) != "INPUT":
                raise NetlistError(f"{cell} has no input pin {pin} in the LEF")
            self.sinks.append((name, pin, role))

    def expand(self, expression):
        bits = []
        for item in expression:
            if item[0] != "whole":
                if item[0] == "net":
                    self.check_bit(item[1], item[2])
                bits.append(item)
                continue
            name = item[1]
            limits = self.module.ranges.get(name)
            if limits is None:
                bits.append(("net", name, None))
            else:
                high, low = limits
                step = -1 if high >= low else 1
                bits += [("net", name, index) for index in range(high, low + step, step)]
        return bits

    def check_bit(self, name, index):
        limits = self.module.ranges.get(name)
        if limits is None or not min(limits) <= index <= max(limits):
            raise NetlistError(f"bit {name}[{index}] lies outside the declared range of {name}")


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def net_name(bit):
    if bit[0] == "constant":
        return f"1'b{bit[1]}"
    return bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"


def trace(design, start, clocks, lef_cells, results):
    """The clock port that a net comes from, or why it comes from none, with the clock gate nearest
    to the net on the way, the number of inverters between the port and the net (mod 2) and the
    inverter nearest to the net."""
    path = []
    steps = []
    bit = start
    while True:
        if bit in results:
            outcome = results[bit]
            break
        if bit[0] == "constant":
            outcome = ("fail", f"tied to {net_name(bit)}", None, 0, None)
            break
        if bit in path:
            outcome = ("fail", f"loop through net {net_name(bit)}", None, 0, None)
            break
        path.append(bit)
        steps.append((None, None))
        drivers = design.drivers.get(bit, [])
        if len(drivers) != 1:
            count = len(drivers) or "no"
            outcome = ("fail", f"net {net_name(bit)} has {count} driver{'' if count == 1 else 's'}", None, 0, None)
            break
        driver = drivers[0]
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "port":
            port = driver[1]
            if port in clocks and design.module.ports[port] == "input":
                outcome = ("pass", port, None, 0, None)
            else:
                outcome = ("fail", f"comes from port {port}, which is not a clock port", None, 0, None)
            break
        _, name, pin = driver
        cell, role = design.cells[name], design.roles[name]
        pins = design.pins[name]
        direction = lef_cells[cell][pin]
        if direction != "OUTPUT":
            outcome = ("fail", f"net {net_name(bit)} is driven by the inout pin {name}/{pin}", None, 0, None)
            break
        if role in ("buffer", "inverter"):
            inputs = [each for each, kind in lef_cells[cell].items() if kind == "INPUT"]
            if len(inputs) != 1 or inputs[0] not in pins:
                outcome = ("fail", f"{role} {name} ({cell}) has no single connected input", None, 0, None)
                break
            if role == "inverter":
                steps[-1] = (None, f"{name} ({cell})")
            bit = pins[inputs[0]]
            continue
        if role == "clock gate" and pin == "GCLK":
            if "CLK" not in pins:
                outcome = ("fail", f"clock gate {name} ({cell}) has no clock", None, 0, None)
                break
            steps[-1] = (name, None)
            bit = pins["CLK"]
            continue
        if role in ("register", "falling register"):
            reason = f"clocked from the output of register {name} ({cell})"
        elif role == "macro":
            reason = f"clocked from macro pin {name}/{pin} ({cell})"
        elif role == "tie":
            reason = f"tied by {name} ({cell})"
        else:
            reason = f"clock passes through {role} {name} ({cell})"
        outcome = ("fail", reason, None, 0, None)
        break
    status, text, nearest, parity, inverter = outcome
    for bit, (gate, inverted) in reversed(list(zip(path, steps))):
        nearest = gate or nearest
        if inverted:
            parity ^= 1
            inverter = inverted
        results[bit] = (status, text, nearest, parity, inverter)
    return results[start] if path else outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--macro-clocks", nargs="*", default=[], metavar="CELL/PIN",
                        help="clock pins of the macros and partitions")
    arguments = parser.parse_args()

    print(f"clock polarity: {arguments.netlist}, {arguments.top}, clocks {' '.join(arguments.clocks)}")
    macro_clocks = collections.defaultdict(list)
    for entry in arguments.macro_clocks:
        cell, _, pin = entry.partition("/")
        if not pin:
            print(f"clock polarity: FAIL, --macro-clocks {entry} is not CELL/PIN")
            return 1
        macro_clocks[cell].append(pin)

    try:
        lef_cells = read_lefs(arguments.lef)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        design = Design(modules[arguments.top], lef_cells, macro_clocks)
    except (NetlistError, OSError) as error:
        print(f"clock polarity: FAIL, {error}")
        return 1

    # ports and sinks
    failures = list(design.failures)
    for clock in arguments.clocks:
        if design.module.ports.get(clock) != "input" or design.module.ranges.get(clock) is not None:
            failures.append(f"{clock} is not a one-bit input port of {arguments.top}")
    results = {}
    counts = collections.Counter()
    failed_kinds = collections.Counter()
    for name, pin, role in design.sinks:
        kind = "register" if role == "falling register" else role
        net = design.pins[name].get(pin)
        if net is None:
            outcome = ("fail", "unconnected", None, 0, None)
        else:
            outcome = trace(design, net, arguments.clocks, lef_cells, results)
        if outcome[0] == "pass" and outcome[3]:
            outcome = ("fail", f"clock inverted, an odd number of inverters from {outcome[1]}, the "
                       f"nearest {outcome[4]}", outcome[2], 1, outcome[4])
        if outcome[0] == "pass" and role == "falling register":
            outcome = ("fail", "register clocked on the falling edge", None, 0, None)
        if outcome[0] == "pass":
            counts[outcome[1], kind] += 1
            continue
        failed_kinds[kind] += 1
        behind = f" ahead of clock gate {outcome[2]}" if outcome[2] else ""
        failures.append(f"{name}/{pin} ({design.cells[name]}): {outcome[1]}{behind}")
    if not design.sinks:
        failures.append(f"{arguments.top} holds no clock gate, register or macro")

    # verdict
    for failure in failures:
        print(f"clock polarity: FAIL {failure}")

    print(f"{'port':<12}" + "".join(f"{kind + 's':>14}" for kind in SINK_KINDS))
    for clock in arguments.clocks:
        print(f"{clock:<12}" + "".join(f"{counts[clock, kind]:>14}" for kind in SINK_KINDS))
    print(f"{'failed':<12}" + "".join(f"{failed_kinds[kind]:>14}" for kind in SINK_KINDS))

    total = len(design.sinks)
    if failures:
        print(f"clock polarity: FAIL, {counted(len(failures), 'fault')}, {sum(failed_kinds.values())} of "
              f"{total} clock pins not reached from a clock port through buffers, clock gates and pairs of "
              "inverters alone")
        return 1
    print(f"clock polarity: PASS, all {total} clock pins reached from {' or '.join(arguments.clocks)} "
          f"through buffers, clock gates and pairs of inverters alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
