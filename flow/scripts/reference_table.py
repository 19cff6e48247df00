#!/usr/bin/env python3
import argparse
import os
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}
GROUPS = ("key", "result", "scan")


def fail(message):
    sys.exit(f"reference_table: {message}")


def number(text):
    value = float(text)
    if value != value or abs(value) > 1e9:
        raise ValueError(text)
    return value


def read_session(path, analysis, mode, corner):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].strip() != "end":
        fail(f"{path} has no end line, so its session stopped early")

    session = {"sdc": None, "endpoints": {}, "arrivals": {}}
    for index, line in enumerate(lines, 1):
        words = line.split()
        try:
            if index == 1:
                if words != ["session", analysis, mode, corner]:
                    raise ValueError("not this session")
            elif words == ["end"]:
                if index != len(lines):
                    raise ValueError("end before the last line")
            elif words[0] == "sdc" and len(words) == 2:
                session["sdc"] = words[1]
            elif words[0] == "arrival" and len(words) == 5:
                session["arrivals"][words[1]] = (words[2], number(words[3]), number(words[4]))
            elif words[0] == "endpoint" and len(words) == 13 and words[1] in GROUPS:
                group, port, clock, endpoint, owner = words[1:6]
                if port in session["endpoints"]:
                    raise ValueError(f"{port} twice")
                session["endpoints"][port] = {
                    "group": group, "clock": clock, "endpoint": endpoint, "owner": owner,
                    "slack": number(words[6]), "reference": words[7],
                    "reference_time": number(words[8]), "capture": number(words[9]),
                    "common": words[10], "depth": int(words[11]), "crpr": number(words[12])}
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError):
            fail(f"{path}:{index} can't be read: {line}")
    if session["sdc"] is None:
        fail(f"{path} names no SDC")
    for group in GROUPS:
        if not any(record["group"] == group for record in session["endpoints"].values()):
            fail(f"{path} has no {group} port")

    # every port of a clock counts from one pin, the one that the SDC names
    references = {}
    for port, record in session["endpoints"].items():
        references.setdefault(record["clock"], set()).add(record["reference"])
        for pin in (record["reference"], record["common"]):
            if pin not in session["arrivals"]:
                fail(f"{path} gives no arrival of {pin}")
    for clock, pins in references.items():
        if len(pins) != 1:
            fail(f"{path}: the ports of {clock} count from {len(pins)} pins, {' '.join(sorted(pins))}")
    session["references"] = {clock: pins.pop() for clock, pins in references.items()}
    return session


def port_order(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index else -1


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of ANALYSIS_MODE_CORNER.txt")
    parser.add_argument("--analyses", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--key-ports", required=True, help="key inputs listed one by one")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    key_ports = args.key_ports.split()
    cases = [(mode, corner) for mode in args.modes for corner in args.corners]
    sessions = {}
    for analysis in args.analyses:
        for mode, corner in cases:
            path = os.path.join(args.sessions, f"{analysis}_{mode}_{corner}.txt")
            session = read_session(path, analysis, mode, corner)
            for port in key_ports:
                if port not in session["endpoints"]:
                    fail(f"key port {port} is in no line of {path}")
            sessions[analysis, mode, corner] = session

    # the same ports in every session
    first = next(iter(sessions.values()))
    ports = {group: sorted((port for port, record in first["endpoints"].items() if record["group"] == group),
                           key=port_order)
             for group in GROUPS}
    for key, session in sessions.items():
        if sorted(session["endpoints"]) != sorted(first["endpoints"]):
            fail(f"session {' '.join(key)} times other ports than the first")

    width = max(len(analysis) for analysis in args.analyses) + 1
    column = max(width, 9)
    out = []
    if args.title:
        out += [f"Reference pins of the top's port budgets: {args.title}", ""]

    out += ["Reference pin of each clock, its arrival (ps)", ""]
    out.append(f"  {'mode':<6} {'corner':<6} {'analysis':<{width}} {'clock':<11} {'early':>7} {'late':>7}  pin")
    for mode, corner in cases:
        for analysis in args.analyses:
            session = sessions[analysis, mode, corner]
            for clock in sorted(session["references"]):
                pin = session["references"][clock]
                _, early, late = session["arrivals"][pin]
                out.append(f"  {mode:<6} {CORNER_NAMES.get(corner, corner):<6} {analysis:<{width}} {clock:<11} "
                           f"{early:7.1f} {late:7.1f}  {pin}")
    out.append("")

    # the point nearest the clock port that a group's registers share with the reference pin
    out += ["Clock path shared with the reference pin: the last pin that every register of the",
            "group shares with it, that pin's arrival, and the least and most reconvergence credit",
            "that the hold checks of the group take (ps)", ""]
    out.append(f"  {'mode':<6} {'corner':<6} {'analysis':<{width}} {'group':<7} {'ports':>5} "
               f"{'early':>7} {'late':>7} {'credit':>11}  pin")
    for mode, corner in cases:
        for analysis in args.analyses:
            session = sessions[analysis, mode, corner]
            for group in ("key", "result"):
                records = [session["endpoints"][port] for port in ports[group]]
                shallow = min(records, key=lambda record: record["depth"])
                _, early, late = session["arrivals"][shallow["common"]]
                credits = sorted(abs(record["crpr"]) for record in records)
                credit = f"{credits[0]:.1f}-{credits[-1]:.1f}" if credits[0] != credits[-1] else f"{credits[0]:.1f}"
                out.append(f"  {mode:<6} {CORNER_NAMES.get(corner, corner):<6} {analysis:<{width}} {group:<7} "
                           f"{len(records):5d} {early:7.1f} {late:7.1f} {credit:>11}  {shallow['common']}")
    out.append("")

    # the listed key inputs and the worst of each group
    def worst(session, names):
        return min(session["endpoints"][name]["slack"] for name in names)

    owners = sorted({record["owner"] for session in sessions.values()
                     for record in session["endpoints"].values() if record["group"] == "scan"})
    out += ["Hold slack (ps)", ""]
    for mode, corner in cases:
        heading = f"{mode}, {CORNER_NAMES.get(corner, corner)}"
        out.append(f"  {heading:<36}" + "".join(f"{analysis:>{column}}" for analysis in args.analyses))
        rows = [(f"key inputs, worst of {len(ports['key'])}", lambda session: worst(session, ports["key"]))]
        rows += [(port, lambda session, port=port: session["endpoints"][port]["slack"]) for port in key_ports]
        rows.append((f"result outputs, worst of {len(ports['result'])}",
                     lambda session: worst(session, ports["result"])))
        for owner in owners:
            def owned(session, owner=owner):
                names = [port for port in ports["scan"] if session["endpoints"][port]["owner"] == owner]
                return worst(session, names) if names else None
            count = len([port for port in ports["scan"]
                         if sessions[args.analyses[0], mode, corner]["endpoints"][port]["owner"] == owner])
            rows.append((f"scan inputs into {owner} ({count})", owned))
        for title, value in rows:
            out.append(f"    {title:<34}" + "".join(
                f"{slack_text(value(sessions[analysis, mode, corner])):>{column}}"
                for analysis in args.analyses))
        out.append("")

    # every listed port, one table a mode
    for mode in args.modes:
        out += [f"Hold slack of each port, {mode} mode (ps)", ""]
        columns = [(analysis, corner) for analysis in args.analyses for corner in args.corners]
        out.append(f"  {'':<18}" + "".join(f"{analysis:>{column}}" for analysis, _ in columns))
        out.append(f"  {'port':<18}" + "".join(f"{CORNER_NAMES.get(corner, corner):>{column}}"
                                                for _, corner in columns))
        for port in key_ports + ports["result"] + ports["scan"]:
            out.append(f"  {port:<18}" + "".join(
                f"{sessions[analysis, mode, corner]['endpoints'][port]['slack']:{column}.1f}"
                for analysis, corner in columns))
        out.append("")

    text = "\n".join(out)
    with open(args.out + ".tmp", "w") as handle:
        handle.write(text + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(text[:text.index("Hold slack of each port")].rstrip())
    print(f"\nreference_table: {len(sessions)} sessions, every port in {args.out}")


if __name__ == "__main__":
    main()
