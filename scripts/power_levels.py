#!/usr/bin/env python3
"""Power and drop figures of sign-off runs side by side, as a reStructuredText table."""

import argparse
import json
import sys

FIGURES = ["power_mw", "macro_power_mw", "logic_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "ir_drop_pct", "ir_drop_mv"]
HEADINGS = ["Level", "Run", "Power (mW)", "Macros", "Logic", "Clock", "Sequential", "Combinational",
            "Internal", "Switching", "Leakage", "Drop (%)", "Drop (mV)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LEVEL=RUN=REPORT",
                        help="a level, the name of its run and the run's report.json")
    args = parser.parse_args()

    rows = []
    for entry in args.runs:
        try:
            level, run, path = entry.split("=", 2)
            with open(path) as report:
                figures = json.load(report)["figures"]
            figures["logic_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
            rows.append([level, run] + [f"{figures[name]:.2f}" for name in FIGURES])
        except (OSError, ValueError, KeyError) as error:
            print(f"power levels: FAIL, {entry}: {error}")
            return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [HEADINGS] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
