#!/usr/bin/env python3
"""Port slack with CRPR under the hand-off SDC of a level, which must not be negative."""

import argparse
import math
import os
import sys

from sdc_compare import read_report
from sdc_reference import glob, port_class

CHECKS = ("setup_ps", "hold_ps")


def text(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNED_OFF", "HANDOFF"), help="port reports of one corner")
    parser.add_argument("--class", dest="classes", nargs="+", action="append", default=[],
                        metavar=("NAME DIRECTION", "PATTERN"), help="a port class of the summary")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    label = f"handoff_slack {args.level} {args.mode}"
    classes = []
    for words in args.classes:
        if len(words) < 3 or words[1] not in ("input", "output"):
            sys.exit(f"{label}: --class {' '.join(words)} wants a name, a direction and patterns")
        classes.append((words[0], words[1], [glob(pattern) for pattern in words[2:]]))

    faults = []
    corners = []
    slacks = {}
    summary = {}
    for corner, signed_path, handoff_path in args.corner:
        try:
            _, signed = read_report(signed_path)
            header, handoff = read_report(handoff_path)
        except (OSError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue
        corners.append(corner)
        if header["helper"] != "none":
            faults.append(f"{corner}: the hand-off session has the helper's procs ({header['helper']})")
        if header["session"] != "plain":
            faults.append(f"{corner}: the hand-off session is {header['session']}, not plain")
        for port in sorted(set(signed) - set(handoff)):
            faults.append(f"{corner}: port {port} is missing from the hand-off report")

        timed = 0
        for port, (direction, values) in sorted(handoff.items()):
            name = port_class(port, direction, classes)
            signed_values = signed.get(port, (direction, {}))[1]
            for check in CHECKS:
                slack = values[check]
                slacks.setdefault(port, {"direction": direction, "class": name})[(corner, check)] = slack
                if math.isnan(slack):
                    faults.append(f"{corner}: port {port} {check[:-3]} slack can't be read")
                    continue
                if math.isinf(slack):
                    continue
                timed += 1
                if slack < 0:
                    faults.append(f"{corner}: port {port} {check[:-3]} slack is {slack:.3f} ps with CRPR under the "
                                  f"hand-off SDC")
                loss = signed_values.get(check, slack) - slack
                worst, lost = summary.get((name, corner, check), ((math.inf, "-"), (0.0, "-")))
                summary[(name, corner, check)] = (min(worst, (slack, port)), max(lost, (loss, port)))
        if not timed:
            faults.append(f"{corner}: no port has a finite slack in {handoff_path}")

    for fault in faults[:40]:
        print(f"{label}: {fault}")
    if len(faults) > 40:
        print(f"{label}: {len(faults) - 40} more faults")
    if faults:
        sys.exit(f"{label}: {len(faults)} faults, a port has negative slack under the hand-off SDC or "
                 f"can't be judged")

    lines = [f"# {args.level} {args.mode}: port slack with CRPR under the hand-off SDC, and the largest loss of a "
             f"port against the signed-off SDC",
             "class\tcorner\tsetup_ps\thold_ps\tsetup_loss_ps\thold_loss_ps\tlowest_slack_port\tlargest_loss_port"]
    for name in [name for name, _, _ in classes] + ["others"]:
        for corner in corners:
            if (name, corner, "setup_ps") not in summary and (name, corner, "hold_ps") not in summary:
                continue
            setup_worst, setup_lost = summary.get((name, corner, "setup_ps"), ((math.inf, "-"), (0.0, "-")))
            hold_worst, hold_lost = summary.get((name, corner, "hold_ps"), ((math.inf, "-"), (0.0, "-")))
            lines.append(f"{name}\t{corner}\t{text(setup_worst[0])}\t{text(hold_worst[0])}\t{setup_lost[0]:.3f}\t"
                         f"{hold_lost[0]:.3f}\t{min(setup_worst, hold_worst)[1]}\t{max(setup_lost, hold_lost)[1]}")
    lines += ["", "port\tdirection\tclass\t" + "\t".join(f"{check[:-3]}_{corner}_ps" for corner in corners
                                                         for check in CHECKS)]
    for port, values in sorted(slacks.items()):
        lines.append(f"{port}\t{values['direction']}\t{values['class']}\t"
                     + "\t".join(text(values.get((corner, check), math.inf)) for corner in corners
                                 for check in CHECKS))
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(lines[:2 + len(corners) * (len(classes) + 1)]))


if __name__ == "__main__":
    main()
