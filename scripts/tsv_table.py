#!/usr/bin/env python3
"""Tables that the project's reports write as TSV, joined under a first column, as a
reStructuredText list table."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="NAME=TSV")
    parser.add_argument("--first", default="Level", help="heading of the column of names")
    parser.add_argument("--headings", nargs="+", help="headings for the TSV's columns")
    args = parser.parse_args()

    rows = []
    columns = None
    for entry in args.tables:
        name, _, path = entry.partition("=")
        try:
            with open(path) as table:
                reader = csv.reader(table, delimiter="\t")
                header = next(reader)
                if columns is not None and header != columns:
                    raise ValueError(f"its columns {header} differ from {columns}")
                columns = header
                rows += [[name] + row for row in reader]
        except (OSError, StopIteration, ValueError) as error:
            print(f"tsv table: FAIL, {entry}: {error}")
            return 1
    headings = args.headings or columns
    if len(headings) != len(columns):
        print(f"tsv table: FAIL, {len(headings)} headings for {len(columns)} columns")
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [[args.first] + headings] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
