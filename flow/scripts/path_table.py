#!/usr/bin/env python3
"""Period table of one level: the classes of flow/path_classes.txt with each class's worst
slack, failing endpoints and total negative slack, and the parts of its worst path (clock,
logic levels, cells, wire, repair and hold buffers) read from the timer's JSON report.

usage: path_table.py --level L --check setup|hold --corner C --prefix P --out TABLE
P.txt holds one line a path (class|slack|start|end), P_N.json the worst path of each class.
Fails on a missing or unreadable file, a line it can't parse, or an unclassed endpoint."""
import argparse
import glob
import json
import re
import sys

PS = 1e12
# buffers that repair puts in, by instance name; the rest of the data path is logic
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|wire|input|output)\d+$")
HOLD = re.compile(r"^hold\d+$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")


def parts(check):
    """Clock, data and check parts of one path, in ps."""
    # a port or an unclocked check has no clock path on its side
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    data = check["source_path"]
    if len(data) < 2:
        raise ValueError(f"incomplete path {check['startpoint']} -> {check['endpoint']}")
    launch = launch_clock[-1]["arrival"] * PS if launch_clock else 0.0
    capture = capture_clock[-1]["arrival"] * PS if capture_clock else 0.0
    first = data[0]["arrival"] * PS
    cells = wire = 0.0
    instances = []
    previous = data[0]
    for point in data[1:]:
        step = (point["arrival"] - previous["arrival"]) * PS
        if point["instance"] and point["instance"] == previous["instance"]:
            cells += step
        else:
            wire += step
            if point["instance"]:
                instances.append((point["instance"], point["cell"]))
        previous = point
    # the endpoint's own instance is the capturing register or macro, not a level
    levels = instances[:-1] if instances and check["endpoint"].startswith(instances[-1][0] + "/") \
        else instances
    repair = sum(1 for name, _ in levels if REPAIR.match(name))
    hold = sum(1 for name, _ in levels if HOLD.match(name))
    buffers = sum(1 for _, cell in levels if BUFFER_CELL.match(cell))
    start_is_register = data[0]["instance"] != "" and len(launch_clock) > 1
    return {
        "launch": launch,
        "capture": capture,
        "skew": capture - launch,
        "crpr": check.get("crpr", 0.0) * PS,
        "clock_to_q": (first - launch) if start_is_register else first,
        "levels": len(levels),
        "cells": cells,
        "wire": wire,
        "repair": repair,
        "hold": hold,
        "buffers": buffers,
        "margin": check.get("margin", 0.0) * PS,
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--check", required=True, choices=["setup", "hold"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = {}
    with open(args.prefix + ".txt") as listing:
        header = listing.readline()
        if not header.startswith("# level "):
            sys.exit(f"path table: {args.prefix}.txt has no header")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("|")
            if len(fields) != 4:
                sys.exit(f"path table: line {number} of {args.prefix}.txt unreadable: {line!r}")
            name, slack = fields[0], float(fields[1])
            entry = classes.setdefault(name, {"paths": 0, "failing": 0, "tns": 0.0, "worst": slack})
            entry["paths"] += 1
            entry["worst"] = min(entry["worst"], slack)
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack

    worst = {}
    for path in sorted(glob.glob(args.prefix + "_*.json")):
        with open(path) as report:
            text = report.read()
        start = text.index("{")
        document = json.loads(text[start:])
        checks = document["checks"]
        if len(checks) != 1:
            sys.exit(f"path table: {path} holds {len(checks)} paths, not one")
        worst[document["class"]] = parts(checks[0])
    missing = set(classes) - set(worst)
    if missing:
        sys.exit(f"path table: no worst path for {sorted(missing)}")

    rows = sorted(classes.items(), key=lambda item: item[1]["worst"])
    lines = [header.rstrip("\n").lstrip("# "),
             "",
             f"{'class':<40} {'worst':>7} {'fail':>5} {'TNS':>9} {'listed':>6}  "
             f"{'launch':>6} {'capt':>6} {'crpr':>5} {'c2q':>5} {'lvls':>4} {'cells':>6} "
             f"{'wire':>6} {'rep':>3} {'hold':>4} {'chk':>5}"]
    for name, entry in rows:
        p = worst[name]
        lines.append(
            f"{name:<40} {entry['worst']:>7.1f} {entry['failing']:>5} {entry['tns']:>9.1f} "
            f"{entry['paths']:>6}  {p['launch']:>6.1f} {p['capture']:>6.1f} {p['crpr']:>5.1f} "
            f"{p['clock_to_q']:>5.1f} {p['levels']:>4} {p['cells']:>6.1f} {p['wire']:>6.1f} "
            f"{p['repair']:>3} {p['hold']:>4} {p['margin']:>5.1f}")
    lines.append("")
    lines.append("worst path of each class:")
    for name, _ in rows:
        p = worst[name]
        lines.append(f"  {name}: {p['start']} -> {p['end']}")
    unclassed = classes.get("unclassed")
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unclassed:
        sys.exit(f"path table: {unclassed['paths']} endpoints unclassed")


if __name__ == "__main__":
    main()
