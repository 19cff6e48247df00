#!/usr/bin/env python3
"""Feed points of each supply rail on its M9 straps under the bumps, from a DEF of the top.

The bumps of a rail stand on a square grid of the bump pitch, the ground bumps half a pitch
east of the supply bumps. The thin M9 carries a bump's current in from its whole pad, so each
bump gives points every 2 um along the rail's straps under its pad. The points go into a
[power] table that the sign-off settings include, and into one source file for each rail for
the router's own drop analysis.
"""

import argparse
import re
import sys
import tomllib

sys.path.insert(0, "scripts")
from check_floorplan import read_settings  # noqa: E402

NETS = ("VDD", "VSS")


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


def bump_points(straps, height, width, pitch, pad, step, first_column=None):
    points = {}
    for index, net in enumerate(NETS):
        vertical = sorted(s for s in straps[net]["M9"] if s[1] == s[3])
        if not vertical:
            sys.exit(f"power_sources: {net} has no M9 straps")
        found = []
        # the first rail's columns from first_column, the second's half a pitch east of them,
        # each as far west as a pad fits; half a pitch in from the west edge unless set
        column = (pitch / 2 if first_column is None else first_column) + index * pitch / 2
        while column - pitch >= pad / 2:
            column -= pitch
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


def power_table(points, source, width, height, pitch, pad, step):
    lines = [
        f"# feed points every {step:g} um on the M9 straps under {pad:g} um bumps, {pitch:g} um apart",
        f"# for each rail, on the {width:.3f} x {height:.3f} um die of {source}",
        "[power]",
    ]
    for net in NETS:
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def compare(path, points, width, height):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    differ = 0
    for net in NETS:
        written = sorted((x, y) for _, x, y in sources.get(net, []))
        if written != points[net]:
            print(f"power_sources: {net} has {len(written)} points in {path}, and the "
                  f"{width:.3f} x {height:.3f} um die gives {len(points[net])}, "
                  f"{len(set(written) ^ set(points[net]))} of them different")
            differ += 1
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings with bump_pitch and bump_pad")
    parser.add_argument("--toml", help="sign-off [power] table to write")
    parser.add_argument("--vsrc", nargs="*", default=[], help="NET=FILE source files for the router")
    parser.add_argument("--check", help="sign-off [power] table that must hold the points of this DEF")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing under a pad, um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pitch, pad = float(settings["bump_pitch"]), float(settings["bump_pad"])
    straps, width, height = read_straps(args.def_file)
    first_column = float(settings["bump_first_column"]) if "bump_first_column" in settings else None
    points = bump_points(straps, height, width, pitch, pad, args.step, first_column)
    for net in NETS:
        print(f"power_sources: {net} fed at {len(points[net])} points")

    if args.check:
        if compare(args.check, points, width, height):
            sys.exit(f"power_sources: {args.check} does not hold the feed points of {args.def_file}")
        print(f"power_sources: {args.check} holds the feed points of {args.def_file}")
    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(power_table(points, args.def_file, width, height, pitch, pad, args.step))
    for spec in args.vsrc:
        net, path = spec.split("=", 1)
        volts = args.volts if net == "VDD" else 0.0
        with open(path, "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x}, {y}, 2.0, {volts}\n")


if __name__ == "__main__":
    main()
