#!/usr/bin/env python3
"""Reference model of the route-lookup front end, and generator of the directed test case."""

import argparse
import random
import re
import sys
from pathlib import Path

KEY_BITS = 64
WALK_BITS = 24
LEVELS = 6
BANKS = 4
NODES_PER_LEVEL = 256
LEAF_MASK = (1 << 18) - 1
REVISION = 1

DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]

REG_ID = 0x0000
REG_IRQ_ENABLE = 0x0004
REG_IRQ_STATUS = 0x0008
REG_NODE_DATA_LO = 0x0010
REG_NODE_DATA_HI = 0x0014
REG_NODE_COMMAND = 0x0018
REG_COMMIT = 0x1000
REG_LOAD_WINDOW = 0x1004
REG_IMBALANCE_THRESHOLD = 0x1008
REG_LOAD = 0x1010
REG_RANGE = 0x1400
REG_SHADOW = 0x1800
REG_ACTIVE = 0x1C00

GENERATE_COMMAND = "python3 model/route_lookup_model.py generate --out tests/cases"
DESIGN_PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "rl_pkg.sv"


def package_range_count(package=DESIGN_PACKAGE):
    """RANGE_COUNT as the design package sets it."""
    found = re.search(r"localparam\s+int\s+RANGE_COUNT\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not found:
        raise ValueError(f"no RANGE_COUNT in {package}")
    return int(found.group(1))


def popcount(value):
    return bin(value).count("1")


# sec-ded code

def secded_encode(data):
    word = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            word |= 1 << position
    for m in range(6):
        parity = 0
        for position in DATA_POSITIONS:
            if (position >> m) & 1:
                parity ^= (word >> position) & 1
        word |= parity << (1 << m)
    word |= popcount(word) & 1
    return word


def secded_syndrome(word):
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    return syndrome, popcount(word) & 1


def secded_decode(word):
    """Returns (data, corrected, uncorrectable)."""
    syndrome, overall = secded_syndrome(word)
    corrected = False
    uncorrectable = False
    if overall:
        word ^= 1 << syndrome
        corrected = True
    elif syndrome:
        uncorrectable = True
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << bit
    return data, corrected, uncorrectable


# node format

def node_pack(external, internal, child_base, result_base):
    return ((external & 0xFFFF)
            | (internal & 0x7FFF) << 16
            | (child_base & 0xFF) << 31
            | (result_base & LEAF_MASK) << 39)


def node_unpack(data):
    return (data & 0xFFFF,
            (data >> 16) & 0x7FFF,
            (data >> 31) & 0xFF,
            (data >> 39) & LEAF_MASK)


def node_match(internal, nibble):
    """Returns the internal bit position of the longest match, or None."""
    for length in (3, 2, 1, 0):
        position = (1 << length) - 1 + (nibble >> (4 - length))
        if (internal >> position) & 1:
            return position
    return None


# search and walk

def range_search(key, boundaries, steps):
    found = 0
    for step in range(1, steps + 1):
        index = found * (1 << (steps - step + 1)) + (1 << (steps - step)) - 1
        found = found * 2 + (1 if key >= boundaries[index] else 0)
    return found


def walk_field(key, start):
    """24-bit walk field, walk bit 0 in bit 23. Key bit b is key[63 - b]."""
    field = 0
    for j in range(WALK_BITS):
        bit_number = start + j
        bit = (key >> (63 - bit_number)) & 1 if bit_number <= 63 else 0
        field = (field << 1) | bit
    return field


def walk_nibble(field, level):
    return (field >> (WALK_BITS - 4 - 4 * level)) & 0xF


def range_entry_fields(entry):
    return entry & 0xFF, (entry >> 8) & 0x3, (entry >> 10) & 0x3F


def result_word(leaf, context, hit, corrected, uncorrectable):
    return ((leaf & LEAF_MASK)
            | (context & 0xFF) << 18
            | int(hit) << 26
            | int(corrected) << 27
            | int(uncorrectable) << 28)


class RouteLookupModel:
    def __init__(self, range_count=None):
        if range_count is None:
            range_count = package_range_count()
        if range_count & (range_count - 1) or not 8 <= range_count <= 32:
            raise ValueError("RANGE_COUNT must be a power of two from 8 to 32")
        self.range_count = range_count
        self.steps = range_count.bit_length() - 1
        self.nodes = {}
        self.irq_enable = 0
        self.irq_status = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.range_table = [0] * self.range_count
        self.shadow = [0] * (self.range_count - 1)
        self.active = [0] * (self.range_count - 1)
        self.node_data_lo = 0
        self.node_data_hi = 0
        self.load_window = 1024
        self.threshold = 256
        self.load = [0] * BANKS
        self.imbalance = 0

    def reset_fabric(self):
        self.irq_enable = 0
        self.irq_status = 0

    # lookup

    def read_node(self, bank, level, index):
        return self.nodes.get((bank, level, index & 0xFF), 0)

    def walk(self, bank, root, field):
        hit = False
        leaf = 0
        corrected = False
        uncorrectable = False
        index = root
        for level in range(LEVELS):
            data, single, double = secded_decode(self.read_node(bank, level, index))
            corrected |= single
            uncorrectable |= double
            external, internal, child_base, result_base = node_unpack(data)
            nibble = walk_nibble(field, level)
            position = node_match(internal, nibble)
            if position is not None:
                hit = True
                leaf = (result_base + popcount(internal & ((1 << position) - 1))) & LEAF_MASK
            if level == LEVELS - 1 or not (external >> nibble) & 1:
                break
            index = (child_base + popcount(external & ((1 << nibble) - 1))) & 0xFF
        if uncorrectable:
            hit = False
            leaf = 0
        return hit, leaf, corrected, uncorrectable

    def lookup(self, key_data):
        key = key_data & ((1 << KEY_BITS) - 1)
        context = (key_data >> KEY_BITS) & 0xFF
        found = range_search(key, self.active, self.steps)
        root, bank, start = range_entry_fields(self.range_table[found])
        hit, leaf, corrected, uncorrectable = self.walk(bank, root, walk_field(key, start))
        return result_word(leaf, context, hit, corrected, uncorrectable)

    def bank_of(self, key):
        found = range_search(key, self.active, self.steps)
        return range_entry_fields(self.range_table[found])[1]

    # load window

    def end_window(self, counts):
        self.load = [count & 0x3FFFF for count in counts]
        self.imbalance = int(max(self.load) - min(self.load) > self.threshold)

    # registers

    def access(self, address, write, wdata=0, size=2):
        """One AHB transfer. Returns (okay, rdata)."""
        if size != 2 or address & 3:
            return False, 0
        if write:
            self.write(address, wdata & 0xFFFFFFFF)
            return True, 0
        return True, self.read(address)

    def read(self, address):
        boundary_count = self.range_count - 1
        if address == REG_ID:
            return 0x524C << 16 | REVISION << 8 | self.range_count
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_NODE_DATA_LO:
            return self.node_data_lo
        if address == REG_NODE_DATA_HI:
            return self.node_data_hi
        if address == REG_LOAD_WINDOW:
            return self.load_window
        if address == REG_IMBALANCE_THRESHOLD:
            return self.threshold
        if REG_LOAD <= address < REG_LOAD + 4 * BANKS:
            return self.load[(address - REG_LOAD) // 4]
        if REG_RANGE <= address < REG_RANGE + 4 * self.range_count:
            return self.range_table[(address - REG_RANGE) // 4]
        for base, values in ((REG_SHADOW, self.shadow), (REG_ACTIVE, self.active)):
            if base <= address < base + 8 * boundary_count:
                value = values[(address - base) // 8]
                return value >> 32 if address & 4 else value & 0xFFFFFFFF
        return 0

    def write(self, address, value):
        boundary_count = self.range_count - 1
        if address == REG_IRQ_ENABLE:
            self.irq_enable = value & 1
        elif address == REG_NODE_DATA_LO:
            self.node_data_lo = value
        elif address == REG_NODE_DATA_HI:
            self.node_data_hi = value
        elif address == REG_NODE_COMMAND:
            self.node_command(value)
        elif address == REG_COMMIT:
            self.active = list(self.shadow)
        elif address == REG_LOAD_WINDOW:
            self.load_window = value & 0xFFFF
        elif address == REG_IMBALANCE_THRESHOLD:
            self.threshold = value & 0x3FFFF
        elif REG_RANGE <= address < REG_RANGE + 4 * self.range_count:
            self.range_table[(address - REG_RANGE) // 4] = value & 0xFFFF
        elif REG_SHADOW <= address < REG_SHADOW + 8 * boundary_count:
            index = (address - REG_SHADOW) // 8
            if address & 4:
                self.shadow[index] = (self.shadow[index] & 0xFFFFFFFF) | value << 32
            else:
                self.shadow[index] = (self.shadow[index] & ~0xFFFFFFFF) | value

    def node_command(self, value):
        index = value & 0xFF
        level = (value >> 8) & 0x7
        bank = (value >> 12) & 0x3
        raw = (value >> 16) & 1
        if level >= LEVELS:
            return
        if raw:
            word = self.node_data_hi << 32 | self.node_data_lo
        else:
            word = secded_encode((self.node_data_hi & 0x1FFFFFF) << 32 | self.node_data_lo)
        self.nodes[(bank, level, index)] = word

    def window_length(self):
        return max(self.load_window, 16)


# trie image from a route list

class TrieImage:
    """Allocates tree-bitmap nodes in the four banks from route lists.

    A route is (length, value, leaf) with length 0 to 23 walk bits and value its top length bits.
    """

    def __init__(self, rng, level_starts=None, leaf_start=0):
        self.rng = rng
        self.next_index = {}
        self.used = {}
        for bank in range(BANKS):
            for level in range(LEVELS):
                start = 0 if level_starts is None else level_starts.get((bank, level), 0)
                self.next_index[(bank, level)] = start
                self.used[(bank, level)] = 0
        self.next_leaf = leaf_start & LEAF_MASK
        self.data = {}

    def allocate(self, bank, level, count):
        if self.used[(bank, level)] + count > NODES_PER_LEVEL:
            raise ValueError(f"bank {bank} level {level} is full")
        base = self.next_index[(bank, level)]
        self.next_index[(bank, level)] = (base + count) & 0xFF
        self.used[(bank, level)] += count
        return base

    def add_trie(self, bank, routes, root=None):
        """Builds one trie and returns (root, route_leaves)."""
        nodes = {(0, 0): [0, 0]}
        for length, value in routes:
            level = min(length // 4, LEVELS - 1)
            low = length - 4 * level
            path = value >> low
            position = (1 << low) - 1 + (value & ((1 << low) - 1))
            for upper in range(level):
                upper_path = path >> (4 * (level - upper))
                nibble = (path >> (4 * (level - upper - 1))) & 0xF
                nodes.setdefault((upper, upper_path), [0, 0])[0] |= 1 << nibble
            nodes.setdefault((level, path), [0, 0])[1] |= 1 << position

        if root is None:
            root = self.allocate(bank, 0, 1)
        index_of = {(0, 0): root}
        for level in range(LEVELS - 1):
            for (node_level, path) in sorted(key for key in nodes if key[0] == level):
                external = nodes[(node_level, path)][0]
                count = popcount(external)
                if count:
                    base = self.allocate(bank, level + 1, count)
                    nodes[(node_level, path)].append(base)
                    rank = 0
                    for nibble in range(16):
                        if (external >> nibble) & 1:
                            index_of[(level + 1, path << 4 | nibble)] = (base + rank) & 0xFF
                            rank += 1

        leaves = {}
        for (level, path), fields in sorted(nodes.items()):
            external, internal = fields[0], fields[1]
            child_base = fields[2] if len(fields) > 2 else self.rng.randrange(256)
            if level == LEVELS - 1:
                external = self.rng.randrange(1 << 16)
            result_base = self.next_leaf
            self.next_leaf = (self.next_leaf + max(popcount(internal), 1)) & LEAF_MASK
            self.data[(bank, level, index_of[(level, path)])] = node_pack(
                external, internal, child_base, result_base)
            for position in range(15):
                if (internal >> position) & 1:
                    leaves[(level, path, position)] = (
                        result_base + popcount(internal & ((1 << position) - 1))) & LEAF_MASK
        route_leaves = {}
        for length, value in routes:
            level = min(length // 4, LEVELS - 1)
            low = length - 4 * level
            position = (1 << low) - 1 + (value & ((1 << low) - 1))
            route_leaves[(length, value)] = leaves[(level, value >> low, position)]
        return root, route_leaves


def longest_match(route_leaves, field):
    """Brute-force longest prefix match over a trie's routes, for the self-test."""
    best = None
    for (length, value), leaf in route_leaves.items():
        if field >> (WALK_BITS - length) == value and (best is None or length > best[0]):
            best = (length, leaf)
    return best


def random_routes(rng, count, max_length=23, padding_from=None):
    routes = set()
    while len(routes) < count:
        length = min(rng.choice(range(0, 24)), max_length)
        value = rng.randrange(1 << length) if length else 0
        if padding_from is not None and length > padding_from:
            # walk bits past key bit 63 read 0: keep most such routes reachable
            if rng.random() < 0.75:
                value &= ~((1 << (length - padding_from)) - 1)
        routes.add((length, value))
    return sorted(routes)


# directed case

def key_in_range(rng, low, high, start, field):
    """A key in [low, high) whose walk field is field where that keeps it in range."""
    for _ in range(8):
        key = rng.randrange(low, high)
        candidate = key
        for j in range(WALK_BITS):
            bit_number = start + j
            if bit_number > 63:
                break
            bit = (field >> (WALK_BITS - 1 - j)) & 1
            candidate = (candidate & ~(1 << (63 - bit_number))) | bit << (63 - bit_number)
        if low <= candidate < high:
            return candidate
    return rng.randrange(low, high)


def build_directed(seed, range_count):
    rng = random.Random(seed)
    model = RouteLookupModel(range_count)
    boundary_count = range_count - 1

    # allocators start near the top of some levels so that child indices and leaves wrap
    level_starts = {(bank, level): rng.randrange(256) for bank in range(BANKS) for level in range(LEVELS)}
    level_starts[(1, 1)] = 254
    level_starts[(2, 3)] = 250
    image = TrieImage(rng, level_starts, leaf_start=LEAF_MASK - 40)

    starts = [0, 1, 3, 41, 41, 8, 16, 42, 50, 63, 24, 5, 41, 32, 58, 12]
    starts = (starts * 2)[:range_count]
    banks = [r % BANKS for r in range(range_count)]
    rng.shuffle(banks)
    ranges = []
    tries = {}
    for r in range(range_count):
        bank = banks[r]
        start = starts[r]
        shared = r >= 4 and rng.random() < 0.15
        if shared:
            candidates = [found for found in ranges if found[1] == bank]
            if candidates:
                root = candidates[0][0]
                ranges.append((root, bank, start))
                tries[r] = tries[ranges.index(candidates[0])]
                continue
        reach = 64 - start
        routes = random_routes(rng, rng.randrange(8, 24), 23,
                               padding_from=reach if reach < WALK_BITS else None)
        if start == 41:
            routes = sorted(set(routes) | {(23, rng.randrange(1 << 23)) for _ in range(6)})
        root, route_leaves = image.add_trie(bank, routes)
        ranges.append((root, bank, start))
        tries[r] = route_leaves

    # bank 0 node 0 at level 0 is what a key walks after a core reset
    if (0, 0, 0) not in image.data:
        root, _ = image.add_trie(0, random_routes(rng, 6), root=0)

    node_records = []
    for (bank, level, index), data in sorted(image.data.items()):
        raw = rng.random() < 0.5
        word = secded_encode(data)
        node_records.append([raw, bank, level, index, word if raw else data])

    # error injection on written nodes: single and double flips, raw writes
    single_positions = [0, 1, 2, 32, 63, rng.randrange(64)]
    flipped = rng.sample(range(len(node_records)), 12)
    for count, record_number in enumerate(flipped):
        record = node_records[record_number]
        word = record[4] if record[0] else secded_encode(record[4])
        if count < len(single_positions):
            word ^= 1 << single_positions[count]
        else:
            first, second = rng.sample(range(64), 2)
            word ^= 1 << first | 1 << second
        record[0] = True
        record[4] = word

    # boundaries: ascending with one empty range, then an unordered set
    values = sorted(rng.randrange(1 << 64) for _ in range(boundary_count))
    values[5] = values[4]
    boundary_sets = [values, [rng.randrange(1 << 64) for _ in range(boundary_count)]]

    range_words = [(root | bank << 8 | start << 10) | rng.randrange(1 << 16) << 16
                   for root, bank, start in ranges]

    for raw, bank, level, index, word in node_records:
        model.write(REG_NODE_DATA_LO, word & 0xFFFFFFFF)
        model.write(REG_NODE_DATA_HI, word >> 32)
        model.write(REG_NODE_COMMAND, index | level << 8 | bank << 12 | int(raw) << 16)
    for r, word in enumerate(range_words):
        model.write(REG_RANGE + 4 * r, word)

    keys = []
    results = []
    for phase, boundaries in enumerate(boundary_sets):
        for index, value in enumerate(boundaries):
            model.write(REG_SHADOW + 8 * index, value & 0xFFFFFFFF)
            model.write(REG_SHADOW + 8 * index + 4, value >> 32)
        model.write(REG_COMMIT, 0)
        edges = [0] + sorted(boundaries) + [1 << 64]
        count = 400 if phase == 0 else 200
        for stream in range(2):
            for _ in range(count):
                choice = rng.random()
                if choice < 0.1:
                    key = rng.choice(boundaries) + rng.choice([-1, 0, 1])
                    key &= (1 << 64) - 1
                elif choice < 0.15:
                    key = rng.choice([0, (1 << 64) - 1, 1 << 63, (1 << 63) - 1])
                else:
                    r = rng.randrange(range_count)
                    low, high = (edges[r], edges[r + 1]) if phase == 0 else (0, 1 << 64)
                    if low >= high:
                        low, high = 0, 1 << 64
                    start = ranges[r][2]
                    routes = list(tries[r])
                    if routes and rng.random() < 0.85:
                        length, value = rng.choice(routes)
                        field = value << (WALK_BITS - length) | rng.randrange(1 << (WALK_BITS - length))
                    else:
                        field = rng.randrange(1 << WALK_BITS)
                    key = key_in_range(rng, low, high, start, field)
                key_data = rng.randrange(256) << 64 | key
                keys.append((phase, stream, key_data))
                results.append((phase, stream, model.lookup(key_data)))
    return {
        "nodes": node_records,
        "ranges": range_words,
        "boundaries": boundary_sets,
        "keys": keys,
        "results": results,
    }


def write_directed(out, seed, range_count):
    case = build_directed(seed, range_count)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"// generated by {GENERATE_COMMAND} --seed {seed} --ranges {range_count}\n"
    # every line starts with the digit A, so that the testbench finds the end of the list
    files = {
        "directed_nodes.hex": [f"A{int(raw):01X}{bank:01X}{level:01X}{index:02X}{word:016X}"
                               for raw, bank, level, index, word in case["nodes"]],
        "directed_ranges.hex": [f"A{r:02X}{word:08X}" for r, word in enumerate(case["ranges"])],
        "directed_boundaries.hex": [f"A{phase:01X}{index:02X}{value:016X}"
                                    for phase, values in enumerate(case["boundaries"])
                                    for index, value in enumerate(values)],
        "directed_keys.hex": [f"A{phase:01X}{stream:01X}{key:018X}" for phase, stream, key in case["keys"]],
        "directed_results.hex": [f"A{phase:01X}{stream:01X}{word:08X}"
                                 for phase, stream, word in case["results"]],
    }
    for name, lines in files.items():
        (out / name).write_text(header + "\n".join(lines) + "\n")
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the directed case files")
    generate.add_argument("--out", default="tests/cases")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--ranges", type=int, default=None,
                          help="range count (default: RANGE_COUNT of the design package)")
    encode = commands.add_parser("encode", help="print the codeword of a 57-bit node")
    encode.add_argument("data", type=lambda text: int(text, 0))
    arguments = parser.parse_args(argv)

    if arguments.command == "generate":
        ranges = arguments.ranges if arguments.ranges is not None else package_range_count()
        case = write_directed(arguments.out, arguments.seed, ranges)
        print(f"{len(case['nodes'])} nodes, {len(case['keys'])} keys written to {arguments.out}")
    elif arguments.command == "encode":
        print(f"{secded_encode(arguments.data):016X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
