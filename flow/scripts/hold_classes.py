#!/usr/bin/env python3
"""Hold buffers of a routed level by the kind of path that they pad, with the clock skew on those
paths and the buffers' power in a sign-off power run."""

import argparse
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import Layout, LayoutError, read_lef  # noqa: E402

MEMORY = re.compile(r"fake(ram|regfile)_\w+")
ROW_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+")
CLASSES = ["scan shift", "SRAM pins", "into a partition", "out of a partition", "input port", "output port",
           "register to register"]


def instance_of(point):
    return point.rpartition("/")[0] if "/" in point else None


def classify(start, end, masters, blocks):
    start_instance = instance_of(start)
    end_instance = instance_of(end)
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan shift"
    if any(instance in masters and MEMORY.fullmatch(masters[instance]) for instance in (start_instance, end_instance)):
        return "SRAM pins"
    if end_instance in blocks:
        return "into a partition"
    if start_instance in blocks:
        return "out of a partition"
    if start_instance is None:
        return "input port"
    if end_instance is None:
        return "output port"
    return "register to register"


def last_arrival(points):
    return points[-1]["arrival"] * 1e12 if points else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="the worst hold path of each buffer, from hold_paths.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--block-latency", nargs="*", default=[],
                        help="mean register latency of each hardened block at the corner timed (NAME CORNER PS COUNT)")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--tsv", help="the classes as a table for the record")
    args = parser.parse_args()

    try:
        read_lef(args.lef)
        layout = Layout(args.def_path)
        masters = {name: component.master for name, component in layout.components.items()}
        blocks = {name for name, master in masters.items() if not ROW_CELL.fullmatch(master) and not MEMORY.fullmatch(master)}
        power = {}
        with open(args.instances) as table:
            if table.readline().split("\t")[0] != "instance":
                raise LayoutError(f"{args.instances} has no header")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[5])
        holds = {name for name in masters if re.fullmatch(r"hold\d+", name)}
        latency = {}
        for path in args.block_latency:
            with open(path) as lines:
                for line in lines:
                    words = line.split()
                    if len(words) == 4 and words[1] == args.corner:
                        latency[words[0]] = float(words[2])
        missing = sorted({masters[name] for name in blocks} - set(latency))
        if missing:
            raise LayoutError(f"no {args.corner} register latency for the block {', '.join(missing)}")
        entries = {}
        with open(args.paths) as paths:
            for number, line in enumerate(paths, 1):
                name, _, report = line.rstrip("\n").partition("\t")
                if name not in holds:
                    raise LayoutError(f"{args.paths}:{number}: {name} is no hold buffer of {args.def_path}")
                entries[name] = json.loads(report)["checks"][0] if report else None
    except (OSError, LayoutError, ValueError, KeyError, IndexError) as error:
        print(f"hold classes: FAIL, {error}")
        return 1
    if not holds:
        print(f"hold classes: FAIL, {args.def_path} holds no cell named hold<N>")
        return 1
    if set(entries) != holds:
        print(f"hold classes: FAIL, {len(holds - set(entries))} hold buffers have no line in {args.paths}")
        return 1
    unpowered = sorted(holds - set(power))
    if unpowered:
        print(f"hold classes: FAIL, {len(unpowered)} hold buffers have no power, {unpowered[0]} first")
        return 1

    classes = {name: {"buffers": [], "skews": [], "slacks": []} for name in CLASSES + ["no timed path"]}
    for name, check in sorted(entries.items()):
        if check is None:
            classes["no timed path"]["buffers"].append(name)
            continue
        kind = classify(check["startpoint"], check["endpoint"], masters, blocks)
        classes[kind]["buffers"].append(name)
        # a block's clock pin stands for its registers, whose tree adds the block's mean latency
        launch = last_arrival(check.get("source_clock_path", []))
        capture = last_arrival(check.get("target_clock_path", []))
        start_instance = instance_of(check["startpoint"])
        end_instance = instance_of(check["endpoint"])
        if launch is not None and start_instance in blocks:
            launch += latency[masters[start_instance]]
        if capture is not None and end_instance in blocks:
            capture += latency[masters[end_instance]]
        if launch is not None and capture is not None:
            classes[kind]["skews"].append(capture - launch)
        classes[kind]["slacks"].append(check["slack"] * 1e12)

    print(args.def_path)
    print(f"{'class':<24}{'buffers':>8}{'power uW':>10}{'skew median ps':>16}{'skew range ps':>18}"
          f"{'hold slack median ps':>22}")
    rows = []
    for kind, found in classes.items():
        if not found["buffers"]:
            continue
        total = sum(power[name] for name in found["buffers"]) * 1e6
        skews = found["skews"]
        median = f"{statistics.median(skews):.1f}" if skews else "-"
        spread = f"{min(skews):.1f} to {max(skews):.1f}" if skews else "-"
        slack = f"{statistics.median(found['slacks']):.1f}" if found["slacks"] else "-"
        print(f"{kind:<24}{len(found['buffers']):>8}{total:>10.2f}{median:>16}{spread:>18}{slack:>22}")
        rows.append((kind, len(found["buffers"]), total, median, spread, slack))
    print(f"{'all':<24}{len(holds):>8}{sum(power[name] for name in holds) * 1e6:>10.2f}")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("class\tbuffers\tpower_uw\tskew_median_ps\tskew_range_ps\thold_slack_median_ps\n")
            for row in rows:
                table.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.1f}"
                                      for value in row) + "\n")

    untimed = len(classes["no timed path"]["buffers"])
    if untimed:
        print(f"hold classes: FAIL, {untimed} hold buffers lie on no timed path")
        return 1
    print(f"hold classes: pass, {len(holds)} hold buffers in {len(rows)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
