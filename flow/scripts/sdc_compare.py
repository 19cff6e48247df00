#!/usr/bin/env python3
"""Compare the port slacks of a level under its hand-off SDC with those under its signed-off SDC."""

import argparse
import math
import os
import re
import sys

from spare_list import SPARE_NAME

COLUMNS = ("setup_ps", "hold_ps", "setup_no_crpr_ps", "hold_no_crpr_ps")
COMPARED = ("setup_no_crpr_ps", "hold_no_crpr_ps")


def slack(text):
    if text.lower() == "inf":
        return math.inf
    if text.lower() == "-inf":
        return -math.inf
    return float(text)


HEADER = ("helper", "session", "held_gates", "unclocked")
COUNTS = ("held_gates", "unclocked")


def read_report(path):
    """The session's header, and {port: (direction, {column: slack})}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = {}
    for number, name in enumerate(HEADER):
        words = lines[number].split(None, 1) if number < len(lines) else []
        if len(words) != 2 or words[0] != name:
            raise ValueError(f"{path} has no {name} line")
        header[name] = words[1]
    for name in COUNTS:
        if not header[name].isdigit():
            raise ValueError(f"{path}: {name} {header[name]} is not a count")
        header[name] = int(header[name])
    if len(lines) <= len(HEADER) or lines[len(HEADER)].split() != ["port", "dir", *COLUMNS]:
        raise ValueError(f"{path} has no column line")
    ports = {}
    for number, line in enumerate(lines[len(HEADER) + 1:], len(HEADER) + 2):
        fields = line.split()
        try:
            if len(fields) != 2 + len(COLUMNS) or fields[0] in ports:
                raise ValueError
            ports[fields[0]] = (fields[1], dict(zip(COLUMNS, map(slack, fields[2:]))))
        except ValueError:
            raise ValueError(f"{path} line {number} can't be parsed: {line}") from None
    if not ports:
        raise ValueError(f"{path} lists no port")
    return header, ports


REFERENCE_PIN = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^{}\s]+)\}\]")


def reference_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = REFERENCE_PIN.findall(text)
    if len(pins) != text.count("-reference_pin"):
        raise ValueError(f"{path} names a reference pin that can't be read")
    if not pins:
        raise ValueError(f"{path} names no reference pin")
    return pins


def difference(signed, handoff):
    if math.isinf(signed) or math.isinf(handoff):
        return 0.0 if signed == handoff else math.inf
    return abs(handoff - signed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC that the hand-off reports were timed with")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNED_OFF", "HANDOFF"), help="port reports of one corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    label = f"sdc_compare {args.level} {args.mode}"
    faults = []
    rows = []

    # a spare flop is there for an ECO to take, so it can't hold the port budgets' reference
    try:
        for pin in reference_pins(args.sdc):
            if SPARE_NAME.match(pin.rsplit("/", 1)[0]):
                faults.append(f"{args.sdc}: the reference pin {pin} is a spare flop")
    except (OSError, ValueError) as error:
        faults.append(str(error))

    for corner, signed_path, handoff_path in args.corner:
        try:
            signed_header, signed = read_report(signed_path)
            handoff_header, handoff = read_report(handoff_path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if handoff_header["helper"] != "none":
            faults.append(f"{corner}: the hand-off session has the helper's procs ({handoff_header['helper']})")
        if signed_header["helper"] == "none":
            faults.append(f"{corner}: the signed-off session lacks the helper")
        if handoff_header["session"] != "plain":
            faults.append(f"{corner}: the hand-off session is {handoff_header['session']}, not plain")
        if signed_header["session"] != "signed_off":
            faults.append(f"{corner}: the signed-off session is {signed_header['session']}, not signed_off")
        if handoff_header["held_gates"]:
            faults.append(f"{corner}: {handoff_header['held_gates']} clock gates have their test enable held at 1 "
                          f"under the hand-off SDC")
        if handoff_header["unclocked"] > signed_header["unclocked"]:
            faults.append(f"{corner}: {handoff_header['unclocked']} register clock pins get no rising clock edge "
                          f"under the hand-off SDC, {signed_header['unclocked']} signed off")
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
