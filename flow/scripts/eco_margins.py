#!/usr/bin/env python3
"""Hold an ECO's per-level slack through the spares to the flow's setup and hold margins."""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="eco_level_slack.txt of the ECO stage")
    parser.add_argument("--settings", nargs="+", required=True, help="settings with setup_margin and hold_margin")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    setup_margin, hold_margin = float(settings["setup_margin"]), float(settings["hold_margin"])
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"eco margins: FAIL, {error}")
        return 1
    if not lines or lines[0].split() != ["feeds", "spares", "setup_ss_ps", "hold_ff_ps"]:
        print(f"eco margins: FAIL, {args.report} has no header line")
        return 1
    faults, rows = [], 0
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
        if not match:
            print(f"eco margins: FAIL, unparsed line '{line}'")
            return 1
        level, spares, setup, hold = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        rows += 1
        verdict = "ok"
        if setup < setup_margin or hold < hold_margin:
            verdict = "under the margin"
            faults.append(level)
        print(f"{level:22s} {spares:3d} spares  setup {setup:7.1f} ps (at least {setup_margin:g})  "
              f"hold {hold:6.1f} ps (at least {hold_margin:g})  {verdict}")
    if rows == 0:
        print(f"eco margins: FAIL, {args.report} lists no level")
        return 1
    if faults:
        print(f"eco margins: FAIL, {', '.join(faults)} under the flow's margins through the spares")
        return 1
    print(f"eco margins: all {rows} levels hold the margins through the spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
