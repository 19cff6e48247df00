#!/usr/bin/env python3
"""Check the views of one level in a hand-off folder and list them with their sizes and hashes."""

import argparse
import hashlib
import mmap
import os
import re
import struct
import sys

from chain_check import NetlistError, check as check_chains, read_chains
from spare_list import HEADER as SPARE_HEADER, SPARE_NAME

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_has_structure(path, name):
    text = name.encode()
    if len(text) % 2:
        text += b"\0"
    record = struct.pack(">HBB", 4 + len(text), 6, 6) + text
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(record) >= 0


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


def find_in_text(path, pattern):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return re.search(pattern.encode(), data, re.M) is not None


def count_pair(used, free):
    used = re.fullmatch(r"used (\d+)", used)
    free = re.fullmatch(r"free (\d+)", free)
    return (int(used[1]), int(free[1])) if used and free else None


def spare_list_fault(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != SPARE_HEADER:
        return "has no header line"
    listed = {}
    counted = {}
    total = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if total is not None:
            return f"has line {number} after the total"
        if fields[0] == "count" and len(fields) == 4 and count_pair(*fields[2:]):
            counted[fields[1]] = count_pair(*fields[2:])
        elif fields[0] == "total" and len(fields) == 3 and count_pair(*fields[1:]):
            total = count_pair(*fields[1:])
        elif len(fields) == 8 and not counted and spare_line_parses(fields) and fields[0] not in listed:
            listed[fields[0]] = (fields[1], fields[7])
        else:
            return f"has line {number} that does not parse"
    if total is None:
        return "has no total line"

    tally = {}
    for master, state in listed.values():
        used, free = tally.get(master, (0, 0))
        tally[master] = (used + (state == "used"), free + (state == "free"))
    for master in sorted(set(tally) | set(counted)):
        if tally.get(master, (0, 0)) != counted.get(master):
            return f"counts {counted.get(master)} (used, free) of {master} where it lists {tally.get(master, (0, 0))}"
    listed_total = tuple(map(sum, zip((0, 0), *tally.values())))
    if total != listed_total:
        return f"totals {total} (used, free) where it lists {listed_total}"
    return None


def spare_line_parses(fields):
    name, _, cluster, x, y, orientation, clock, state = fields
    match = SPARE_NAME.match(name)
    number = r"-?\d+\.\d+"
    return (match is not None and match[1] == cluster and re.fullmatch(number, x) is not None
            and re.fullmatch(number, y) is not None and orientation in ORIENTATIONS
            and re.fullmatch(r"\S+", clock) is not None and state in ("used", "free"))


def chain_list_fault(path, level):
    try:
        read_chains(path)
    except NetlistError as error:
        return f"does not parse ({error})"
    netlist = os.path.join(os.path.dirname(path), f"{level}.v")
    try:
        _, faults = check_chains(netlist, level, path)
    except (OSError, NetlistError) as error:
        return f"cannot be traced in {level}.v ({error})"
    if len(faults) > 1:
        return f"differs from {level}.v at {faults[0]}, and {len(faults) - 1} more"
    if faults:
        return f"differs from {level}.v at {faults[0]}"
    return None


def view_fault(path, level):
    name = os.path.basename(path)
    quoted = re.escape(level)
    if name.endswith(".gds"):
        if not gds_has_structure(path, level):
            return f"has no structure {level}"
    elif name.endswith(".lef"):
        if not re.search(rf"^MACRO {quoted}\s*$", head(path), re.M):
            return f"has no MACRO {level}"
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-len(".lib")]
        if not re.search(rf'^library \("?{quoted}_{corner}"?\)', head(path), re.M):
            return f"is not the library {level}_{corner}"
        if not find_in_text(path, rf'^\s*cell \("?{quoted}"?\)'):
            return f"has no cell {level}"
    elif name.endswith(".spef"):
        if not re.search(rf'^\*DESIGN "{quoted}"', head(path), re.M):
            return f"describes another design than {level}"
    elif name.endswith(".v"):
        if not find_in_text(path, rf"^module {quoted}\b"):
            return f"has no module {level}"
    elif name.endswith("_spares.txt"):
        return spare_list_fault(path)
    elif name.endswith("_scan_chains.txt"):
        return chain_list_fault(path, level)
    elif name.endswith(".sdc"):
        if not find_in_text(path, r"^create_clock "):
            return "creates no clock"
    return None


def record_files(path):
    if os.path.isdir(path):
        found = []
        for folder, _, names in os.walk(path):
            found += [os.path.join(folder, name) for name in names]
        return sorted(found)
    return [path]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--folder", required=True, help="hand-off folder of the level")
    parser.add_argument("--views", nargs="+", required=True, help="file names inside the folder")
    parser.add_argument("--records", nargs="*", default=[], help="files or folders named beside the views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    rows = []
    for name in args.views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
            continue
        fault = view_fault(path, args.level)
        if fault:
            faults.append(f"{name} {fault}")
            continue
        rows.append(("view", name, os.path.getsize(path), file_hash(path)))

    for record in args.records:
        if not os.path.exists(record):
            faults.append(f"record {record} is missing")
            continue
        files = record_files(record)
        if not files:
            faults.append(f"record {record} holds no file")
        for path in files:
            rows.append(("record", os.path.normpath(path), os.path.getsize(path), file_hash(path)))

    for fault in faults:
        print(f"handoff {args.revision}/{args.level}: {fault}")
    if faults:
        sys.exit(f"handoff {args.revision}/{args.level}: {len(faults)} faults, no manifest written")

    lines = [f"# {args.level}, revision {args.revision}", "kind\tfile\tbytes\tsha256"]
    lines += [f"{kind}\t{name}\t{size}\t{digest}" for kind, name, size, digest in rows]
    text = "\n".join(lines) + "\n"
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                print(f"handoff {args.revision}/{args.level}: {len(rows)} files, unchanged")
                return
    except FileNotFoundError:
        pass
    with open(args.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff {args.revision}/{args.level}: {len(rows)} files")


if __name__ == "__main__":
    main()
