#!/usr/bin/env python3
import bisect
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import route_lookup_model as rl  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def decoder_faults(decode, words=200, seed=3):
    """Runs a decoder over clean words and every single and some double flips."""
    rng = random.Random(seed)
    faults = []
    for _ in range(words):
        data = rng.randrange(1 << 57)
        word = rl.secded_encode(data)
        if decode(word) != (data, False, False):
            faults.append(("clean", data))
        for position in range(64):
            if decode(word ^ 1 << position) != (data, True, False):
                faults.append(("single", data, position))
        first, second = rng.sample(range(64), 2)
        if not decode(word ^ 1 << first ^ 1 << second)[2]:
            faults.append(("double", data, first, second))
    return faults


def wrong_syndrome_decode(word):
    # syndrome 17 is taken for position 16
    syndrome, overall = rl.secded_syndrome(word)
    if overall:
        word ^= 1 << (16 if syndrome == 17 else syndrome)
        data, _, _ = rl.secded_decode(word)
        return data, True, False
    return rl.secded_decode(word)


def test_known_codewords():
    assert rl.secded_encode(0) == 0
    assert rl.secded_encode(1) == 0xF
    assert len(rl.DATA_POSITIONS) == 57


def test_decoder():
    assert decoder_faults(rl.secded_decode) == []


def test_decoder_check_catches_wrong_syndrome():
    assert decoder_faults(wrong_syndrome_decode, words=20) != []


def test_range_search_ascending():
    rng = random.Random(5)
    for range_count in (8, 16, 32):
        steps = range_count.bit_length() - 1
        for _ in range(50):
            boundaries = sorted(rng.randrange(1 << 64) for _ in range(range_count - 1))
            for _ in range(50):
                key = rng.choice([rng.randrange(1 << 64), rng.choice(boundaries)])
                assert rl.range_search(key, boundaries, steps) == bisect.bisect_right(boundaries, key)


def test_walk_field():
    key = 0x8000_0000_0000_0001
    assert rl.walk_field(key, 0) == 0x800000
    assert rl.walk_field(key, 41) == 0x000002
    assert rl.walk_field(key, 63) == 0x800000
    assert rl.walk_field((1 << 64) - 1, 50) == 0xFFFC00


def test_walk_matches_longest_prefix():
    rng = random.Random(7)
    for trial in range(20):
        model = rl.RouteLookupModel(16)
        image = rl.TrieImage(rng, {(0, level): rng.randrange(256) for level in range(rl.LEVELS)},
                             leaf_start=rng.randrange(1 << 18))
        routes = rl.random_routes(rng, rng.randrange(1, 60))
        root, route_leaves = image.add_trie(0, routes)
        for (bank, level, index), data in image.data.items():
            model.nodes[(bank, level, index)] = rl.secded_encode(data)
        for _ in range(300):
            if rng.random() < 0.7:
                length, value = rng.choice(routes)
                field = value << (24 - length) | rng.randrange(1 << (24 - length))
            else:
                field = rng.randrange(1 << 24)
            hit, leaf, corrected, uncorrectable = model.walk(0, root, field)
            best = rl.longest_match(route_leaves, field)
            assert (hit, leaf if hit else None) == (best is not None, best[1] if best else None)
            assert not corrected and not uncorrectable


def test_uncorrectable_node_is_a_miss():
    model = rl.RouteLookupModel(16)
    data = rl.node_pack(external=0, internal=1, child_base=0, result_base=77)
    model.nodes[(0, 0, 0)] = rl.secded_encode(data)
    assert model.lookup(0x12 << 64) == rl.result_word(77, 0x12, True, False, False)
    model.nodes[(0, 0, 0)] ^= 1 << 40
    assert model.lookup(0x12 << 64) == rl.result_word(77, 0x12, True, True, False)
    model.nodes[(0, 0, 0)] ^= 1 << 41
    assert model.lookup(0x12 << 64) == rl.result_word(0, 0x12, False, False, True)


def chain_model():
    """Bank 0 holds one path with nibble 5 at every level, node l at index l. Every level matches:
    the path gets leaf 100 * (l + 1) + 1 and any other nibble leaf 100 * (l + 1)."""
    model = rl.RouteLookupModel(16)
    for level in range(rl.LEVELS):
        external = 1 << 5 if level < rl.LEVELS - 1 else 0
        internal = 1 | 1 << (7 + (5 >> 1))
        data = rl.node_pack(external, internal, level + 1, 100 * (level + 1))
        model.nodes[(0, level, level)] = rl.secded_encode(data)
    return model


def test_result_table():
    # two flipped check bits leave the data, and with it the walk, as it was
    flips = {"single": 1 << 40, "double": 1 << 1 | 1 << 2}
    cases = [
        ("no error", {}, 0x555555, (True, 601, False, False)),
        ("corrected only", {3: "single"}, 0x555555, (True, 601, True, False)),
        ("uncorrectable at level 0", {0: "double"}, 0x555555, (False, 0, False, True)),
        ("corrected below level 0", {0: "double", 3: "single"}, 0x555555, (False, 0, True, True)),
        ("uncorrectable at level 5", {2: "single", 5: "double"}, 0x555555, (False, 0, True, True)),
        ("two uncorrectable levels", {1: "double", 4: "double"}, 0x555555, (False, 0, False, True)),
        ("walk ended above", {3: "double"}, 0x5A5555, (True, 200, False, False)),
    ]
    for name, errors, field, (hit, leaf, corrected, uncorrectable) in cases:
        model = chain_model()
        for level, kind in errors.items():
            model.nodes[(0, level, level)] ^= flips[kind]
        word = model.lookup(0x3C << 64 | field << 40)
        assert word == rl.result_word(leaf, 0x3C, hit, corrected, uncorrectable), name


def test_registers():
    model = rl.RouteLookupModel(16)
    assert model.access(rl.REG_ID, False) == (True, 0x524C0110)
    assert model.access(rl.REG_ID, False, size=1) == (False, 0)
    assert model.access(rl.REG_LOAD_WINDOW + 2, False) == (False, 0)
    assert model.read(rl.REG_LOAD_WINDOW) == 1024
    assert model.read(rl.REG_IMBALANCE_THRESHOLD) == 256
    model.write(rl.REG_RANGE + 4 * 3, 0xFFFF_1234)
    assert model.read(rl.REG_RANGE + 4 * 3) == 0x1234
    assert model.read(rl.REG_RANGE + 4 * 16) == 0
    model.write(rl.REG_SHADOW + 8 * 2 + 4, 0xDEAD_BEEF)
    assert model.read(rl.REG_ACTIVE + 8 * 2 + 4) == 0
    model.write(rl.REG_COMMIT, 0)
    assert model.read(rl.REG_ACTIVE + 8 * 2 + 4) == 0xDEAD_BEEF
    model.write(rl.REG_NODE_DATA_LO, 1)
    model.write(rl.REG_NODE_COMMAND, 6 << 8)
    assert model.nodes == {}
    model.end_window([300, 10, 10, 10])
    assert model.imbalance == 1
    model.end_window([266, 10, 10, 10])
    assert model.imbalance == 0


def test_package_range_count():
    assert rl.package_range_count() in (8, 16, 32)
    assert rl.RouteLookupModel().range_count == rl.package_range_count()
    with tempfile.TemporaryDirectory() as scratch:
        package = Path(scratch) / "rl_pkg.sv"
        package.write_text("package rl_pkg;\n  localparam int RANGE_COUNT = 8;\nendpackage\n")
        assert rl.package_range_count(package) == 8
        package.write_text("package rl_pkg;\nendpackage\n")
        try:
            rl.package_range_count(package)
        except ValueError:
            pass
        else:
            raise AssertionError("a package without RANGE_COUNT was read")


def test_registers_at_every_size():
    for range_count in (8, 16, 32):
        model = rl.RouteLookupModel(range_count)
        last = range_count - 1
        assert model.read(rl.REG_ID) == 0x524C0100 | range_count
        model.write(rl.REG_RANGE + 4 * last, 0xABCD)
        model.write(rl.REG_RANGE + 4 * range_count, 0x1234)
        assert model.read(rl.REG_RANGE + 4 * last) == 0xABCD
        assert model.read(rl.REG_RANGE + 4 * range_count) == 0
        model.write(rl.REG_SHADOW + 8 * (last - 1), 0x1111)
        model.write(rl.REG_SHADOW + 8 * last, 0x2222)
        model.write(rl.REG_COMMIT, 0)
        assert model.read(rl.REG_ACTIVE + 8 * (last - 1)) == 0x1111
        assert model.read(rl.REG_ACTIVE + 8 * last) == 0
        assert len(model.active) == last


def test_directed_case_is_current():
    committed = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        rl.write_directed(scratch, 1, rl.package_range_count())
        for made in sorted(Path(scratch).iterdir()):
            assert (committed / made.name).read_text() == made.read_text(), made.name


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
