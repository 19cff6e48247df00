#!/usr/bin/env python3
"""List the feed points of each supply rail on its M9 straps, under bumps 50 um apart.

The bumps of a rail stand on a 50 um grid, the ground bumps half a pitch east of the supply
bumps. A bump is a pad of about 16 um, and the thin M9 carries its current in from the whole
pad, so each bump gives points every 2 um along the rail's straps under its pad. The list
goes into the sign-off settings as [power] sources, and optionally into one source file for
each rail for the router's own drop analysis.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
BEGIN = "# feed points every 2 um on the M9 straps under 16 um bumps, 50 um apart for each rail,"
NOTE = "# written by flow/scripts/power_sources.py from the routed DEF"


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: {"M8": [], "M9": []} for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M[89]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            coordinates = [int(value) / units for value in (x1, y1, x2, y2)]
            straps[net][layer].append((int(width) / units, *coordinates))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    x_low, y_low, x_high, y_high = (int(value) / units for value in die.groups())
    return straps, x_high - x_low, y_high - y_low


def bump_points(straps, height, width, pitch, pad, step):
    points = {}
    for index, net in enumerate(NETS):
        vertical = sorted(s for s in straps[net]["M9"] if s[1] == s[3])
        if not vertical:
            sys.exit(f"power_sources: {net} has no M9 straps")
        found = []
        column = pitch / 2 + index * pitch / 2
        while column <= width - pad / 2:
            # the rail's strap nearest the column holds the bump's centre
            centre = min(vertical, key=lambda strap: abs(strap[1] - column))[1]
            row = pitch / 2
            while row <= height - pad / 2:
                for strap_width, x, y_low, _, y_high in vertical:
                    if abs(x - centre) > pad / 2:
                        continue
                    y = row - pad / 2
                    while y <= row + pad / 2 + 1e-9:
                        if min(y_low, y_high) <= y <= max(y_low, y_high):
                            found.append((round(x, 3), round(y, 3)))
                        y += step
                row += pitch
            column += pitch
        points[net] = sorted(set(found))
    return points


def settings_block(points):
    lines = [BEGIN, NOTE, "[power]"]
    for net in NETS:
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def write_settings(path, block):
    text = open(path).read()
    if BEGIN in text:
        start = text.index(BEGIN)
        end = text.index("\n", text.index("sources.VSS", start)) + 1
        text = text[:start] + block + text[end:]
    else:
        if re.search(r"^\[power\]", text, re.M):
            sys.exit(f"power_sources: {path} has a [power] table of its own")
        text = text.rstrip("\n") + "\n\n" + block
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="sign-off settings to write the sources into")
    parser.add_argument("--vsrc", nargs="*", default=[], help="NET=FILE source files for the router")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing under a pad, um")
    args = parser.parse_args()

    straps, width, height = read_straps(args.def_file)
    points = bump_points(straps, height, width, args.pitch, args.pad, args.step)
    for net in NETS:
        print(f"power_sources: {net} fed at {len(points[net])} points")
    if args.settings:
        write_settings(args.settings, settings_block(points))
    for spec in args.vsrc:
        net, path = spec.split("=", 1)
        volts = args.volts if net == "VDD" else 0.0
        with open(path, "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x}, {y}, 2.0, {volts}\n")


if __name__ == "__main__":
    main()
