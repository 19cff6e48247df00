#!/usr/bin/env python3
"""Measured saving of each register group between two power runs against the saving expected
before gating, as a reStructuredText table, from two sets of register_groups.py tables."""

import argparse
import csv
import sys


def number(text):
    return float(text) if text else None


def read(path):
    with open(path) as table:
        return {(row["unit"], row["register"]): row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=BEFORE.tsv,AFTER.tsv")
    parser.add_argument("--count", type=int, default=20, help="groups in the table")
    args = parser.parse_args()

    rows = []
    for entry in args.levels:
        level, _, paths = entry.partition("=")
        before_path, _, after_path = paths.partition(",")
        try:
            before, after = read(before_path), read(after_path)
        except (OSError, KeyError) as error:
            sys.exit(f"group savings: FAIL, {error}")
        if not before or not after:
            sys.exit(f"group savings: FAIL, no groups for {level}")
        for key, row in before.items():
            if key not in after:
                sys.exit(f"group savings: FAIL, {level} {key[0]}.{key[1]} has no row after gating")
            expected = [value for value in (number(row["saving_uw"]), number(row["word_saving_uw"]))
                        if value is not None]
            power_before = float(row["power_uw"])
            power_after = float(after[key]["power_uw"])
            rows.append((power_before - power_after, level, key, int(row["flops"]), power_before,
                         power_after, max(expected) if expected else None, int(after[key]["gated"])))

    rows.sort(key=lambda row: -row[0])
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Level", "Unit and register", "Flops", "Gated", "Before (uW)", "After (uW)",
              "Saved (uW)", "Expected (uW)"]
    print("\n".join(("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(header)))
    for saved, level, (unit, register), flops, before, after, expected, gated in rows[:args.count]:
        cells = [level, f"``{unit + '.' if unit else ''}{register}``", f"{flops}", f"{gated}",
                 f"{before:.1f}", f"{after:.1f}", f"{saved:.1f}",
                 "" if expected is None else f"{expected:.1f}"]
        print("\n".join(("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(cells)))


if __name__ == "__main__":
    main()
