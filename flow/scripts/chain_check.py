#!/usr/bin/env python3
"""Trace each scan chain of a netlist from port to port and hold it to the chain list."""

import argparse
import re
import sys

# cells that a chain may pass between two flops: input pin, output pin, inverting
PASSING = [
    (re.compile(r"(BUF|HB)\w*"), "A", "Y", False),
    (re.compile(r"(INV|CKINV)\w*"), "A", "Y", True),
    (re.compile(r"(DLL|DHL)\w*"), "D", "Q", False),
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign"}


class NetlistError(Exception):
    pass


def unescape(name):
    return name.strip("{}").replace("\\", "")


class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None or (wanted is not None and token != wanted):
            raise NetlistError(f"line {self.line}: statement does not parse near {token or 'its end'}")
        self.position += 1
        return token

    def done(self):
        if self.peek() is not None:
            raise NetlistError(f"line {self.line}: statement does not parse near {self.peek()}")

    def identifier(self):
        token = self.take()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token) or token in KEYWORDS:
            raise NetlistError(f"line {self.line}: {token} is not a name")
        return token[1:] if token.startswith("\\") else token

    def net(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of bit names."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.net()
            while self.peek() == ",":
                self.take(",")
                bits += self.net()
            self.take("}")
            return bits
        if token is not None and re.fullmatch(r"\d+'\S+", token):
            self.take()
            return [None]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"line {self.line}: part select of {name} is not read")
            self.take("]")
            if not index.isdigit():
                raise NetlistError(f"line {self.line}: {name}[{index}] does not parse")
            name = f"{name}[{index}]"
        return [name]


def statements(text, top):
    tokens = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        tokens.append((match.group(), line))
    start = next((index for index, (token, _) in enumerate(tokens[:-1])
                  if token == "module" and unescape(tokens[index + 1][0]) == top), None)
    if start is None:
        raise NetlistError(f"no module {top}")
    current = []
    for token, line in tokens[start:]:
        if token == "endmodule":
            return
        if token == ";":
            yield Statement([word for word, _ in current], current[0][1] if current else line)
            current = []
        else:
            current.append((token, line))
    raise NetlistError(f"module {top} has no endmodule")


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        try:
            for statement in statements(text, top):
                self.add(statement)
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None

    def add(self, statement):
        first = statement.peek()
        if first == "module":
            return
        if first in ("input", "output", "inout", "wire"):
            statement.take()
            width = None
            if statement.peek() == "[":
                statement.take("[")
                high = int(statement.take())
                statement.take(":")
                low = int(statement.take())
                statement.take("]")
                width = (high, low)
            names = [statement.identifier()]
            while statement.peek() == ",":
                statement.take(",")
                names.append(statement.identifier())
            statement.done()
            if first != "wire":
                for name in names:
                    if width is None:
                        self.ports[name] = first
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        for index in range(width[0], width[1] + step, step):
                            self.ports[f"{name}[{index}]"] = first
            return
        if first == "assign":
            statement.take()
            target = statement.net()
            statement.take("=")
            source = statement.net()
            statement.done()
            if len(target) != 1 or len(source) != 1:
                raise NetlistError(f"line {statement.line}: assign of a bus is not read")
            name = f"assign {target[0]}"
            self.cells[name] = "BUF_ASSIGN"
            self.pins[name] = {"A": source[0], "Y": target[0]}
            self.loads.setdefault(source[0], []).append((name, "A"))
            return
        master = statement.identifier()
        name = statement.identifier()
        statement.take("(")
        pins = {}
        while statement.peek() != ")":
            statement.take(".")
            pin = statement.identifier()
            statement.take("(")
            bits = statement.net() if statement.peek() != ")" else []
            statement.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            if statement.peek() == ",":
                statement.take(",")
        statement.take(")")
        statement.done()
        self.cells[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            if net is not None:
                self.loads.setdefault(net, []).append((name, pin))

    def passing(self, cell, pin):
        """The output net and the inversion of a cell that a chain may pass, entered at pin."""
        for pattern, input_pin, output_pin, inverting in PASSING:
            if pattern.fullmatch(self.cells[cell]) and pin == input_pin:
                return self.pins[cell].get(output_pin), inverting, self.cells[cell]
        return None

    def scan_output(self, cell):
        pins = self.pins[cell]
        if "QN" in pins:
            return pins["QN"], True
        return pins.get("Q"), False

    def reach(self, net):
        """Scan inputs and output ports reached from a net, with the cells passed on the way."""
        inputs, outputs = [], []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                outputs.append((net, inversions, path))
            for cell, pin in self.loads.get(net, []):
                if pin == "SI":
                    inputs.append((cell, inversions, path))
                    continue
                step = self.passing(cell, pin)
                if step is not None:
                    output, inverting, master = step
                    pending.append((output, inversions + inverting, path + [master]))
        return inputs, outputs


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or not words[3].isdigit():
                raise NetlistError(f"{path}: line {number} does not parse")
            flops = [unescape(word) for word in words[4:]]
            if len(flops) != int(words[3]):
                raise NetlistError(f"{path}: line {number} lists {len(flops)} flops, not {words[3]}")
            chains.append({"in": unescape(words[0]), "out": unescape(words[1]), "clock": words[2],
                           "flops": flops})
    if not chains:
        raise NetlistError(f"{path}: no chain listed")
    return chains


def trace(netlist, chain):
    """The flops met from the chain's scan input on, and the faults on the way."""
    faults = []
    met = []
    counts = {"BUF": 0, "INV": 0, "latch": 0}
    inversions = 0
    if netlist.ports.get(chain["in"]) != "input":
        return met, [f"the netlist has no input port {chain['in']}"], counts, inversions
    net = chain["in"]
    for _ in range(len(chain["flops"]) + 2):
        inputs, outputs = netlist.reach(net)
        if len(inputs) > 1:
            names = ", ".join(sorted(cell for cell, _, _ in inputs)[:4])
            faults.append(f"after {len(met)} flops the chain reaches {len(inputs)} scan inputs ({names})")
            break
        if not inputs:
            wanted = [entry for entry in outputs if entry[0] == chain["out"]]
            if not wanted:
                reached = ", ".join(sorted(name for name, _, _ in outputs)) or "no output port"
                faults.append(f"after {len(met)} flops the chain ends at {reached}, not {chain['out']}")
            else:
                inversions += wanted[0][1]
                tally(counts, wanted[0][2])
            break
        cell, inverted, path = inputs[0]
        if cell in met:
            faults.append(f"the chain comes back to {cell} after {len(met)} flops")
            break
        met.append(cell)
        inversions += inverted
        tally(counts, path)
        net, inverting = netlist.scan_output(cell)
        inversions += inverting
        if net is None:
            faults.append(f"{cell} drives nothing from its output")
            break
    return met, faults, counts, inversions


def tally(counts, path):
    for master in path:
        if master.startswith(("DLL", "DHL")):
            counts["latch"] += 1
        elif master.startswith(("INV", "CKINV")):
            counts["INV"] += 1
        else:
            counts["BUF"] += 1


def compare(chain, met):
    listed = chain["flops"]
    for position, (found, wanted) in enumerate(zip(met, listed), 1):
        if found != wanted:
            return f"flop {position} is {found} in the netlist where the list has {wanted}"
    if len(met) != len(listed):
        return f"the netlist chain holds {len(met)} flops where the list has {len(listed)}"
    return None


def check(netlist_path, top, chains_path):
    """A line for each chain that matches its list, and a line for each fault."""
    chains = read_chains(chains_path)
    netlist = Netlist(netlist_path, top)
    matched, faults = [], []
    listed = set()
    for chain in chains:
        listed.update(chain["flops"])
        met, chain_faults, counts, inversions = trace(netlist, chain)
        difference = compare(chain, met)
        if difference:
            chain_faults.insert(0, difference)
        if (inversions - len(met)) % 2:
            chain_faults.append(f"{inversions} inversions on {len(met)} flops, so the scan output has the "
                                "other polarity than the shift simulation expects")
        name = f"{chain['in']} to {chain['out']}"
        if chain_faults:
            faults += [f"{name}: {fault}" for fault in chain_faults]
        else:
            matched.append(f"{name}, {len(met)} flops as listed, through {counts['BUF']} buffers, "
                           f"{counts['INV']} inverters and {counts['latch']} latches")

    unlisted = sorted(cell for cell, pins in netlist.pins.items() if "SI" in pins and cell not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops on no listed chain, such as {unlisted[0]}")
    return matched, faults


def compare_stitched(chains_path, stitched_path):
    """Faults where the chains left the stitched ports, clocks, lengths or flops of each clock."""
    chains = {chain["in"]: chain for chain in read_chains(chains_path)}
    stitched = {chain["in"]: chain for chain in read_chains(stitched_path)}
    faults = []
    for name in sorted(set(stitched) - set(chains)):
        faults.append(f"{name}: stitched, but on no listed chain")
    for name in sorted(set(chains) - set(stitched)):
        faults.append(f"{name}: listed, but not stitched")
    for name in sorted(set(chains) & set(stitched)):
        chain, before = chains[name], stitched[name]
        if (chain["out"], chain["clock"]) != (before["out"], before["clock"]):
            faults.append(f"{name}: ends at {chain['out']} on {chain['clock']} where the stitched chain "
                          f"ended at {before['out']} on {before['clock']}")
        if len(chain["flops"]) != len(before["flops"]):
            faults.append(f"{name}: {len(chain['flops'])} flops where the stitched chain had {len(before['flops'])}")
    clocks = {chain["clock"] for chain in list(chains.values()) + list(stitched.values())}
    for clock in sorted(clocks):
        now = {flop for chain in chains.values() if chain["clock"] == clock for flop in chain["flops"]}
        then = {flop for chain in stitched.values() if chain["clock"] == clock for flop in chain["flops"]}
        if now != then:
            moved = sorted(now ^ then)
            faults.append(f"{len(moved)} flops on {clock} differ from the stitched chains, such as {moved[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list: scan_in scan_out clock length flops")
    parser.add_argument("--stitched", help="the scan stage's chain list, whose ports, clocks, lengths and "
                        "flops the ordered chains keep")
    args = parser.parse_args()

    try:
        matched, faults = check(args.netlist, args.top, args.chains)
        moved = compare_stitched(args.chains, args.stitched) if args.stitched else []
    except (OSError, NetlistError) as error:
        print(f"chain check: FAIL, {error}")
        sys.exit(1)
    for line in matched:
        print(f"chain check: {line}")
    for fault in faults + moved:
        print(f"chain check: FAIL {fault}")
    if faults:
        print(f"chain check: FAIL, the netlist disagrees with {args.chains}")
    if moved:
        print(f"chain check: FAIL, {args.chains} left the ports, lengths or flops of {args.stitched}")
    if faults or moved:
        sys.exit(1)
    if args.stitched:
        print(f"chain check: ports, clocks, lengths and flops as in {args.stitched}")
    print(f"chain check: all {len(matched)} chains match {args.chains}")


if __name__ == "__main__":
    main()
