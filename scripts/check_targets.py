#!/usr/bin/env python3
"""Hold each level's final layout, netlist and sign-off report to the targets that sign-off
does not judge."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_floorplan import Def, Lef, read_settings

PARTITIONS = ("lookup_bank", "search_reorder")
TOP = "route_lookup"
LEVELS = PARTITIONS + (TOP,)

# targets from the specification; the utilization targets are the levels' own settings
CHANNEL_LIMITS = (8.0, 12.0)
PARTITION_INSTANCES = 5
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT_PCT = 25.0
IR_LIMIT_PCT = 2.0

# A bank that misses its target by d points must change its width by d/52 of 69.5 um to meet
# it, so the four banks move the channels by 5.3 d um in all. The channels can narrow by
# 7.75 um before they reach 8 um, and widen by about as much before 12 um, which allows
# about 1.5 points either way.
UTILIZATION_TOLERANCE = 1.5

NON_LOGIC_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# The utilization targets size an outline for the function's cells, so the spare clusters,
# which sit fixed in the whitespace that the target leaves, are given beside the figure.
SPARE_PREFIX = "spare_"


class Targets:
    def __init__(self, args):
        self.args = args
        self.build = args.build
        self.reports = args.reports or os.path.join(self.build, "signoff")
        self.runs = dict(run.split("=", 1) for run in args.run)
        self.kit = None
        self.sites = None
        self.verdicts = []

    def result(self, target, subject, text, passed):
        verdict = "PASS" if passed else "FAIL"
        line = f"{target:<12} {subject:<15} {text}  {verdict}"
        self.verdicts.append(passed)
        print(line, flush=True)

    def level_file(self, level, name):
        return os.path.join(self.build, level, name)

    def kit_lef(self):
        if self.kit is None:
            self.kit = Lef(self.args.lef)
            self.sites = {}
            for path in self.args.lef:
                text = open(path).read()
                for name, width, height in re.findall(
                        r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
                    self.sites[name] = (float(width), float(height))
        return self.kit

    # utilization
    def core_box(self, path):
        """The bounding box of the rows, in um."""
        units, box = 1000, None
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    site, x, y = words[2], int(words[3]) / units, int(words[4]) / units
                    count, step = int(words[7]), int(words[11]) / units
                    if site not in self.sites:
                        raise ValueError(f"no LEF gives the site {site}")
                    row = (x, y, x + count * step, y + self.sites[site][1])
                    box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]),
                                                   max(box[2], row[2]), max(box[3], row[3]))
                elif line.startswith("COMPONENTS"):
                    break
        if box is None:
            raise ValueError(f"{path} has no rows")
        return box

    def check_utilization(self, level):
        target = float(read_settings(["flow/setup.tcl", f"flow/{level}/setup.tcl"])["target_utilization"])
        path = self.level_file(level, "final.def")
        if not os.path.exists(path):
            self.result("utilization", level, f"cannot be measured, no {path}", False)
            return
        lef = self.kit_lef()
        try:
            x0, y0, x1, y1 = self.core_box(path)
        except ValueError as error:
            self.result("utilization", level, f"cannot be measured, {error}", False)
            return
        layout = Def(path)
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        spares = 0.0
        missing = set()
        for name, (master, _) in layout.components.items():
            if master not in lef.size:
                missing.add(master)
                continue
            kind = lef.cell_class.get(master, "")
            width, height = lef.size[master]
            if kind.startswith("BLOCK"):
                areas["macros"] += width * height
            elif "WELLTAP" in kind:
                areas["taps"] += width * height
            elif "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
                continue
            elif name.startswith(SPARE_PREFIX):
                spares += width * height
            else:
                areas["cells"] += width * height
        if missing:
            self.result("utilization", level,
                        f"cannot be measured, no LEF for {' '.join(sorted(missing)[:5])}", False)
            return
        core = (x1 - x0) * (y1 - y0)
        utilization = 100.0 * sum(areas.values()) / core
        with_spares = 100.0 * (sum(areas.values()) + spares) / core
        self.result("utilization", level,
                    f"{utilization:.1f}% of {core:.0f} um2 (cells {areas['cells']:.0f}, taps "
                    f"{areas['taps']:.0f}, macros {areas['macros']:.0f} um2), {with_spares:.1f}% "
                    f"with {spares:.0f} um2 of spares, target {target:.0f}% +-{UTILIZATION_TOLERANCE}",
                    abs(utilization - target) <= UTILIZATION_TOLERANCE)

    # channels between the partitions
    def check_channels(self):
        path = self.level_file(TOP, "final.def")
        if not os.path.exists(path):
            path = self.level_file(TOP, "place.def")
        if not os.path.exists(path):
            self.result("channels", TOP, f"cannot be measured, no final.def or place.def in "
                        f"{os.path.join(self.build, TOP)}", False)
            return
        views = [self.level_file(level, f"views/{level}.lef") for level in PARTITIONS]
        absent = [view for view in views if not os.path.exists(view)]
        if absent:
            self.result("channels", TOP, f"cannot be measured, no {' '.join(absent)}", False)
            return
        abstracts = Lef(views)
        layout = Def(path)
        boxes = []
        for name, (master, location) in layout.components.items():
            if master not in PARTITIONS:
                continue
            if location is None:
                self.result("channels", TOP, f"cannot be measured, {name} is not placed", False)
                return
            x, y, orientation = location
            width, height = abstracts.size[master]
            if orientation in {"W", "E", "FW", "FE"}:
                width, height = height, width
            boxes.append((x, y, x + width, y + height, name))
        source = os.path.basename(path)
        if len(boxes) != PARTITION_INSTANCES:
            self.result("channels", TOP, f"{len(boxes)} partitions in {source}, not "
                        f"{PARTITION_INSTANCES}", False)
            return
        widths, faults = [], []
        for axis in (0, 1):
            across = 1 - axis
            for first in boxes:
                beyond = [box for box in boxes if box[axis] >= first[axis + 2]
                          and box[across] < first[across + 2] and first[across] < box[across + 2]]
                if not beyond:
                    continue
                second = min(beyond, key=lambda box: box[axis])
                width = second[axis] - first[axis + 2]
                widths.append(width)
                if not CHANNEL_LIMITS[0] - 1e-6 <= width <= CHANNEL_LIMITS[1] + 1e-6:
                    faults.append(f"{first[4]} to {second[4]} {width:.2f} um")
        if not widths:
            faults.append("no two partitions face each other")
        text = f"{', '.join(f'{width:.2f}' for width in widths)} um in {source}, " \
               f"{CHANNEL_LIMITS[0]:g} to {CHANNEL_LIMITS[1]:g} um"
        if faults:
            text += f" ({'; '.join(faults)})"
        self.result("channels", TOP, text, not faults)

    # the square derivative's die, width equal to height on the manufacturing grid
    def check_square(self):
        path = self.level_file(TOP, "final.def")
        if not os.path.exists(path):
            path = self.level_file(TOP, "place.def")
        if not os.path.exists(path):
            self.result("square", TOP, "cannot be measured, no final.def or place.def", False)
            return
        x0, y0, x1, y1 = Def(path).die
        width, height = x1 - x0, y1 - y0
        self.result("square", TOP, f"die {width:.3f} x {height:.3f} um in {os.path.basename(path)}",
                    abs(width - height) < 0.0005)

    # threshold-voltage mix
    def check_vt_mix(self, level):
        path = self.level_file(level, "final.v")
        if not os.path.exists(path):
            self.result("vt_mix", level, f"cannot be measured, no {path}", False)
            return
        cells = slvt = 0
        pattern = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S")
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line)
                if match is None or match.group(1).startswith(NON_LOGIC_PREFIXES):
                    continue
                cells += 1
                slvt += match.group(1).endswith(SLVT_SUFFIX)
        if cells == 0:
            self.result("vt_mix", level, f"cannot be measured, no kit cells in {path}", False)
            return
        share = 100.0 * slvt / cells
        self.result("vt_mix", level, f"SLVT {share:.1f}% ({slvt} of {cells} cells), at most "
                    f"{SLVT_LIMIT_PCT:g}%", share <= SLVT_LIMIT_PCT)

    # IR drop of the top and the worst partition, per rail
    def read_drops(self, level):
        """The drop of each supply net in percent, from the level's sign-off report."""
        run = self.runs.get(level, level)
        path = os.path.join(self.reports, run, "report.json")
        if not os.path.exists(path):
            raise ValueError(f"no report {path}")
        try:
            report = json.load(open(path))
        except json.JSONDecodeError as error:
            raise ValueError(f"{path} cannot be read: {error}")
        if report.get("top") != level:
            raise ValueError(f"{path} is of {report.get('top')}, not {level}")
        if "ir_drop_pct" not in report.get("figures", {}):
            status = report.get("checks", {}).get("ir", {}).get("status", "not run")
            raise ValueError(f"no ir_drop_pct in {path} (ir check: {status})")
        layout = self.level_file(level, "final.def")
        for name, digest in report.get("inputs", {}).items():
            if name.endswith(f"{level}/final.def") and os.path.exists(layout):
                with open(layout, "rb") as stream:
                    if hashlib.sha256(stream.read()).hexdigest() != digest:
                        raise ValueError(f"{path} was made from another {layout}")
        drops = {}
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            if not item["name"].startswith("drop/"):
                continue
            net = item["name"].split("/", 1)[1]
            match = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
            if item.get("status") == "error" or match is None:
                raise ValueError(f"no drop for {net} in {path}")
            drops[net] = float(match.group(1))
        if not drops:
            raise ValueError(f"no drop per supply net in {path}")
        return drops

    def check_ir_split(self):
        drops, errors = {}, {}
        for level in LEVELS:
            try:
                drops[level] = self.read_drops(level)
            except ValueError as error:
                errors[level] = str(error)
        rails = sorted({net for found in drops.values() for net in found})
        if not rails:
            self.result("ir_split", "-", "; ".join(errors.values()), False)
            return
        for rail in rails:
            problems = [errors[level] for level in LEVELS if level in errors]
            problems += [f"{level} reports no drop on {rail}" for level in LEVELS
                         if level in drops and rail not in drops[level]]
            if problems:
                self.result("ir_split", rail, "cannot be summed, " + "; ".join(problems), False)
                continue
            worst = max(PARTITIONS, key=lambda level: drops[level][rail])
            total = drops[TOP][rail] + drops[worst][rail]
            self.result("ir_split", rail, f"top {drops[TOP][rail]:.3f}% + {worst} "
                        f"{drops[worst][rail]:.3f}% = {total:.3f}%, at most {IR_LIMIT_PCT:g}%",
                        total <= IR_LIMIT_PCT)

    def run(self):
        levels = LEVELS if self.args.all else (self.args.level,)
        for level in levels:
            if level in PARTITIONS:
                self.check_utilization(level)
            else:
                self.check_channels()
                if self.args.square:
                    self.check_square()
            self.check_vt_mix(level)
        if TOP in levels:
            self.check_ir_split()
        failed = self.verdicts.count(False)
        print(f"{failed} of {len(self.verdicts)} targets failed" if failed
              else f"all {len(self.verdicts)} targets met")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    scope = parser.add_mutually_exclusive_group(required=True)
    scope.add_argument("--level", choices=LEVELS)
    scope.add_argument("--all", action="store_true")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology, cell and macro LEFs of the kit")
    parser.add_argument("--build", default="build")
    parser.add_argument("--reports", help="folder of the sign-off runs (default BUILD/signoff)")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN",
                        help="the run folder of a level, if not named after it")
    parser.add_argument("--square", action="store_true", help="the die must be square")
    args = parser.parse_args()
    sys.exit(Targets(args).run())


if __name__ == "__main__":
    main()
