#!/usr/bin/env python3
"""Rows and widths of the partitions that meet their utilization targets inside the die.

Reads the areas that each partition's floorplan stage wrote (reports/outline.txt) and the
settings, and prints the core_rows and core_sites that the setup files should hold: for the 2:1
die, one row of partitions that share their rows, and for the square (--product square), the
banks in one row over a search_reorder strip that runs west to east.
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


def level_settings(level, product):
    paths = ["flow/setup.tcl", f"flow/{level}/setup.tcl"]
    if product:
        paths.append(f"flow/{product}/{level}/setup.tcl")
    return read_settings(paths)


def square(core_areas, margins, top, channel, goals):
    """Banks side by side over a search_reorder strip as wide as the die less its side strips."""
    south, north, west, east = (float(value) for value in top["strips"])
    bank, search = core_areas["lookup_bank"], core_areas["search_reorder"]

    def height_less_width(side):
        bank_width = (side - west - east - 3 * channel) / 4 - margins["lookup_bank"]
        search_width = side - west - east - margins["search_reorder"]
        return south + search / search_width + channel + bank / bank_width + north - side

    low, high = 150.0, 500.0
    for _ in range(60):
        side = (low + high) / 2
        if height_less_width(side) > 0:
            low = side
        else:
            high = side
    bank_width = (side - west - east - 3 * channel) / 4 - margins["lookup_bank"]
    search_width = side - west - east - margins["search_reorder"]

    bank_rows = round(bank / bank_width / ROW_HEIGHT)
    search_rows = round(search / search_width / ROW_HEIGHT)
    bank_sites = math.ceil(bank / (bank_rows * ROW_HEIGHT) / SITE_WIDTH)
    search_sites = math.ceil(search / (search_rows * ROW_HEIGHT) / SITE_WIDTH)
    outlines = {
        "lookup_bank": (bank_rows, bank_sites, bank_sites * SITE_WIDTH + margins["lookup_bank"],
                        bank_rows * ROW_HEIGHT),
        "search_reorder": (search_rows, search_sites,
                           search_sites * SITE_WIDTH + margins["search_reorder"],
                           search_rows * ROW_HEIGHT),
    }
    problems = []
    for level, (rows, sites, width, height) in outlines.items():
        print(f"{level}: core_rows {rows} core_sites {sites} (die {width:.3f} x {height:.2f} um, "
              f"{width * height:.0f} um2)")
        if width * height > goals[level]:
            problems.append(f"{level} outline of {width * height:.0f} um2 is over its goal of "
                            f"{goals[level]:.0f} um2")
    width = west + east + 4 * outlines["lookup_bank"][2] + 3 * channel
    height = south + outlines["search_reorder"][3] + channel + outlines["lookup_bank"][3] + north
    side = max(width, height, outlines["search_reorder"][2] + west + east)
    print(f"route_lookup: die {side:.3f} x {side:.3f} um ({side * side:.0f} um2), channels "
          f"{channel:.2f} um, {side - width:.2f} um of width and {side - height:.2f} um of height "
          "left to the strips")
    if side * side > goals["route_lookup"]:
        problems.append(f"die of {side * side:.0f} um2 is over its goal of {goals['route_lookup']:.0f} um2")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--product", help="a derivative product's settings folder under flow/")
    parser.add_argument("--goals", nargs=3, type=float, metavar=("BANK", "SEARCH", "DIE"),
                        default=(11800, 11500, 78000), help="area goals in um2")
    args = parser.parse_args()

    top = level_settings("route_lookup", args.product)
    south, north, west, east = (float(value) for value in top["strips"])
    core_areas, margins = {}, {}
    for level in COPIES:
        settings = level_settings(level, args.product)
        area = routed_area(f"{args.build}/{level}/reports/outline.txt")
        utilization = settings.get("outline_utilization", settings["target_utilization"])
        core_areas[level] = area / (float(utilization) / 100.0)
        margins[level] = sum(float(value) for value in settings["core_margins"][2:])

    if args.product:
        goals = dict(zip(("lookup_bank", "search_reorder", "route_lookup"), args.goals))
        problems = square(core_areas, margins, top, args.channel, goals)
        for problem in problems:
            print(f"outline: FAIL, {problem}")
        return 1 if problems else 0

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
