#!/usr/bin/env python3
"""Rows and widths of the partitions that meet their utilization targets inside a 2:1 die.

Reads the areas that each partition's floorplan stage wrote (reports/outline.txt) and the
settings, and prints the core_rows and core_sites that the setup files should hold.
"""

import argparse
import math
import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_settings  # noqa: E402

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
COPIES = {"lookup_bank": 4, "search_reorder": 1}


def routed_area(report):
    text = open(report).read()
    match = re.search(r"cells ([\d.]+) taps ([\d.]+) macros ([\d.]+) um2, growth ([\d.]+)", text)
    cells, taps, macros, growth = (float(value) for value in match.groups())
    return cells * growth + taps + macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--channel", type=float, default=10.0)
    args = parser.parse_args()

    top = read_settings(["flow/setup.tcl", "flow/route_lookup/setup.tcl"])
    south, north, west, east = (float(value) for value in top["strips"])
    core_areas, margins = {}, {}
    for level in COPIES:
        settings = read_settings(["flow/setup.tcl", f"flow/{level}/setup.tcl"])
        area = routed_area(f"{args.build}/{level}/reports/outline.txt")
        utilization = settings.get("outline_utilization", settings["target_utilization"])
        core_areas[level] = area / (float(utilization) / 100.0)
        margins[level] = sum(float(value) for value in settings["core_margins"][2:])

    # die width 2 (south + rows + north) = west + east + partitions + 4 channels
    fixed = sum(COPIES[level] * margins[level] for level in COPIES)
    area = sum(COPIES[level] * core_areas[level] for level in COPIES)
    b = 2 * (south + north) - west - east - 4 * args.channel - fixed
    height = (-b + math.sqrt(b * b + 8 * area)) / 4
    rows = round(height / ROW_HEIGHT)
    height = rows * ROW_HEIGHT

    print(f"core_rows {rows} ({height:.2f} um)")
    widths = 0.0
    for level in COPIES:
        sites = math.ceil(core_areas[level] / height / SITE_WIDTH)
        width = sites * SITE_WIDTH + margins[level]
        widths += COPIES[level] * width
        print(f"{level}: core_sites {sites} (die {width:.3f} x {height:.2f} um)")
    die_height = south + height + north
    channel = (2 * die_height - west - east - widths) / 4
    print(f"route_lookup: die {2 * die_height:.3f} x {die_height:.3f} um, channels {channel:.2f} um")


if __name__ == "__main__":
    main()
