#!/usr/bin/env python3
"""Register groups of several levels ranked by their expected saving from a clock gate, as a
reStructuredText table, from the tables that register_groups.py writes."""

import argparse
import csv
import sys


def number(text):
    return float(text) if text else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="LEVEL=TSV")
    parser.add_argument("--count", type=int, default=15, help="groups in the table")
    args = parser.parse_args()

    rows = []
    for entry in args.tables:
        level, _, path = entry.partition("=")
        try:
            with open(path) as table:
                for row in csv.DictReader(table, delimiter="\t"):
                    savings = [(number(row["saving_uw"]), "one gate"),
                               (number(row["word_saving_uw"]), f"a gate a word ({row['words']})")]
                    savings = [pair for pair in savings if pair[0] is not None]
                    best = max(savings) if savings else (None, "")
                    rows.append({"level": level, "unit": row["unit"] or "(top)", "register": row["register"],
                                 "clock": row["clock"], "flops": int(row["flops"]), "gated": int(row["gated"]),
                                 "power": float(row["power_uw"]), "duty": number(row["duty"]),
                                 "word_duty": number(row["word_duty"]) if int(row["words"]) > 1 else None,
                                 "saving": best[0], "how": best[1], "enable": row["enable"]})
        except (OSError, KeyError, ValueError) as error:
            print(f"group table: FAIL, {entry}: {error}")
            return 1

    ranked = sorted((row for row in rows if row["saving"] is not None), key=lambda row: -row["saving"])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Level\n     - Unit and register\n     - Flops\n     - Power (uW)\n     - Duty"
          "\n     - Saving (uW)\n     - Gating\n     - RTL enable")
    for row in ranked[:args.count]:
        duty = f"{row['duty']:.3f}"
        if row["word_duty"] is not None:
            duty += f" ({row['word_duty']:.3f} a word)"
        print(f"   * - {row['level']}\n     - ``{row['unit']}.{row['register']}``\n     - {row['flops']}"
              f"\n     - {row['power']:.1f}\n     - {duty}\n     - {row['saving']:.1f}\n     - {row['how']}"
              f"\n     - {row['enable']}")
    print()

    for level in dict.fromkeys(row["level"] for row in rows):
        mine = [row for row in rows if row["level"] == level]
        worth = [row for row in mine if row["saving"] is not None and row["saving"] > 0]
        print(f"{level}: {len(mine)} groups, {sum(row['flops'] for row in mine)} flops, "
              f"{sum(row['power'] for row in mine):.1f} uW; {len(worth)} groups with a saving, "
              f"{sum(row['saving'] for row in worth):.1f} uW together")
    worth = [row for row in ranked if row["saving"] > 0]
    if worth:
        smallest = min(worth, key=lambda row: (row["flops"], -row["saving"]))
        print(f"smallest group with a saving: {smallest['level']} {smallest['unit']}.{smallest['register']}, "
              f"{smallest['flops']} flops, {smallest['saving']:.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
