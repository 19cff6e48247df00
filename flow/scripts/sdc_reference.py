#!/usr/bin/env python3
import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$")


def read_arrivals(path):
    arrivals, helper = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 5 and words[0] == "arrival":
                arrivals.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
            elif len(words) == 3 and words[0] == "helper":
                helper[words[1]] = words[2]
            else:
                sys.exit(f"sdc_reference: {path}:{number} can't be read: {line.rstrip()}")
    if not arrivals:
        sys.exit(f"sdc_reference: {path} holds no arrival")
    return arrivals, helper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the signed-off SDC")
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE, one session each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    corners = {}
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        corners[corner] = read_arrivals(path)

    # Sign-off counts the port delays from the pin that its helper takes in each corner's own
    # session. One file names one pin, so it takes the register whose early and late arrivals
    # lie nearest those of the helper's pin at every corner.
    references = {}
    lines = [f"{'clock':<12} {'corner':<6} {'mean_ps':>10} {'helper_ps':>10} {'reference_ps':>13} "
             f"{'latest_ps':>10}"]
    names = []
    clocks = sorted(set.intersection(*(set(arrivals) for arrivals, _ in corners.values())))
    if not clocks:
        sys.exit("sdc_reference: no clock has register arrivals at every corner")
    for clock in clocks:
        pins = set.intersection(*(set(arrivals[clock]) for arrivals, _ in corners.values()))
        chosen = {}
        for corner, (arrivals, helper) in corners.items():
            if helper.get(clock) not in arrivals[clock]:
                sys.exit(f"sdc_reference: the helper named no register of {clock} at {corner}")
            chosen[corner] = arrivals[clock][helper[clock]]

        def cost(pin):
            return max(abs(arrivals[clock][pin][edge] - chosen[corner][edge])
                       for corner, (arrivals, _) in corners.items() for edge in (0, 1))

        reference = min(sorted(pins), key=cost)
        references[clock] = reference
        slow_arrivals = next(iter(corners.values()))[0][clock]
        latest = max(sorted(pins), key=lambda pin: sum(slow_arrivals[pin]))
        for corner, (arrivals, _) in corners.items():
            mean = sum(sum(arrivals[clock][pin]) / 2 for pin in pins) / len(pins)
            lines.append(f"{clock:<12} {corner:<6} {mean:10.2f} {sum(chosen[corner]) / 2:10.2f} "
                         f"{sum(arrivals[clock][reference]) / 2:13.2f} {sum(arrivals[clock][latest]) / 2:10.2f}")
        names.append(f"reference {clock} {reference} off the helper's pins by at most {cost(reference):.2f} ps")
        names.append(f"latest {clock} {latest}")

    text = open(args.sdc).read().rstrip("\n").split("\n")
    out, sourced, written = [], 0, []
    for line in text:
        if SOURCE.match(line):
            sourced += 1
            continue
        if not re.search(r"mean_arrival|clock_arrival", line):
            out.append(line)
            continue
        match = AT_MEAN.match(line)
        if not match:
            sys.exit(f"sdc_reference: {args.sdc}: no stand-alone form for '{line}'")
        head, clock = match.groups()
        if clock not in references:
            sys.exit(f"sdc_reference: {args.sdc}: no register arrivals of {clock}")
        if re.search(r"[{}]", references[clock]):
            sys.exit(f"sdc_reference: reference pin {references[clock]} can't be written in braces")
        if not written:
            out.append("# each reference is the register clock pin nearest the mean arrival of the routed "
                       "tree at every corner")
        out.append(f"{head}[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]")
        written.append(clock)
    if sourced != 1 or not written:
        sys.exit(f"sdc_reference: {args.sdc}: expected one source line of the helper and at least one "
                 f"at_mean_arrival")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(names) + "\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
