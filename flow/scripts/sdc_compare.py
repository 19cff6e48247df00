#!/usr/bin/env python3
"""Compare the port slacks of a level under its hand-off SDC with those under its signed-off SDC."""

import argparse
import math
import os
import sys

COLUMNS = ("setup_ps", "hold_ps", "setup_no_crpr_ps", "hold_no_crpr_ps")
COMPARED = ("setup_no_crpr_ps", "hold_no_crpr_ps")


def slack(text):
    if text.lower() == "inf":
        return math.inf
    if text.lower() == "-inf":
        return -math.inf
    return float(text)


def read_report(path):
    """The helper's procs that the session had, and {port: (direction, {column: slack})}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("helper "):
        raise ValueError(f"{path} has no helper line")
    if lines[1].split() != ["port", "dir", *COLUMNS]:
        raise ValueError(f"{path} has no column line")
    helper = lines[0].split(None, 1)[1]
    ports = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        try:
            if len(fields) != 2 + len(COLUMNS) or fields[0] in ports:
                raise ValueError
            ports[fields[0]] = (fields[1], dict(zip(COLUMNS, map(slack, fields[2:]))))
        except ValueError:
            raise ValueError(f"{path} line {number} can't be parsed: {line}") from None
    if not ports:
        raise ValueError(f"{path} lists no port")
    return helper, ports


def difference(signed, handoff):
    if math.isinf(signed) or math.isinf(handoff):
        return 0.0 if signed == handoff else math.inf
    return abs(handoff - signed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNED_OFF", "HANDOFF"), help="port reports of one corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    label = f"sdc_compare {args.level} {args.mode}"
    faults = []
    rows = []
    for corner, signed_path, handoff_path in args.corner:
        try:
            signed_helper, signed = read_report(signed_path)
            handoff_helper, handoff = read_report(handoff_path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if handoff_helper != "none":
            faults.append(f"{corner}: the hand-off session has the helper's procs ({handoff_helper})")
        if signed_helper == "none":
            faults.append(f"{corner}: the signed-off session lacks the helper")
        for port in sorted(set(signed) ^ set(handoff)):
            side = "hand-off" if port in signed else "signed-off"
            faults.append(f"{corner}: port {port} is missing from the {side} report")

        worst = dict.fromkeys(COLUMNS, (0.0, "-"))
        for port in sorted(set(signed) & set(handoff)):
            (signed_direction, signed_slacks), (handoff_direction, handoff_slacks) = signed[port], handoff[port]
            if signed_direction != handoff_direction:
                faults.append(f"{corner}: port {port} is {signed_direction} against {handoff_direction}")
            for column in COLUMNS:
                gap = difference(signed_slacks[column], handoff_slacks[column])
                if gap > worst[column][0]:
                    worst[column] = (gap, port)
                if column in COMPARED and gap > args.tolerance:
                    faults.append(f"{corner}: port {port} {column} is {handoff_slacks[column]:.3f} against "
                                  f"{signed_slacks[column]:.3f} signed off, {gap:.3f} ps apart "
                                  f"(tolerance {args.tolerance} ps)")
        rows.append((corner, len(set(signed) & set(handoff)), worst))

    for fault in faults[:40]:
        print(f"{label}: {fault}")
    if len(faults) > 40:
        print(f"{label}: {len(faults) - 40} more faults")
    if faults:
        sys.exit(f"{label}: {len(faults)} faults, the hand-off SDC does not time the ports as signed off")

    lines = [f"# {args.level} {args.mode}: largest slack difference of a port, hand-off SDC against "
             f"signed-off SDC, tolerance {args.tolerance} ps without CRPR",
             "corner\tports\t" + "\t".join(COLUMNS) + "\tworst_port"]
    for corner, count, worst in rows:
        values = "\t".join(f"{worst[column][0]:.3f}" for column in COLUMNS)
        lines.append(f"{corner}\t{count}\t{values}\t{max(worst[column] for column in COMPARED)[1]}")
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
