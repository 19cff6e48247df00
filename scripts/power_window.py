#!/usr/bin/env python3
"""The workload's key window from a traced RTL run, held against each level's power settings."""

import argparse
import json
import re
import sys
import tomllib

TESTBENCH = "route_lookup_tb"
CLOCK = f"{TESTBENCH}.dut.clk_core"
KEY_VALIDS = [f"{TESTBENCH}.dut.key0_valid", f"{TESTBENCH}.dut.key1_valid"]
CLOCK_ITEM = "period/clk_core"
CLOCK_TEXT = re.compile(r"runs clk_core at (\S+) ns")
WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")


class WindowError(Exception):
    pass


def bench_cycles(bench_path):
    """Lead-in and window of test_workload, in core cycles, as the bench source gives them."""
    text = open(bench_path).read()
    task = re.search(r"task test_workload\(\);(.*?)endtask", text, re.S)
    if task is None:
        raise WindowError(f"{bench_path} has no task test_workload")
    body = task.group(1)
    streams = [match.end() for match in re.finditer(r"set_stream\([^;]*\);", body)]
    if not streams:
        raise WindowError("test_workload starts no key stream")
    lead = re.match(r"\s*core_cycles\((\d+)\);", body[streams[-1]:])
    window = re.search(r"fork\s*core_cycles\((\d+)\);", body)
    if lead is None or window is None:
        raise WindowError("test_workload no longer waits a lead-in and then forks its window")
    return int(lead.group(1)), int(window.group(1))


def read_trace(vcd_path, names):
    """Changes of single-bit signals by full name, in ps."""
    scopes = []
    codes = {}
    timescale = None
    with open(vcd_path) as vcd:
        words = []
        for line in vcd:
            words += line.split()
            if not words or words[-1] != "$end":
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes + [words[4]])
                if name in names and words[2] == "1":
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$timescale":
                timescale = "".join(words[1:-1])
            elif words[0] == "$enddefinitions":
                break
            words = []
        if timescale != "1ps":
            raise WindowError(f"{vcd_path} has timescale {timescale}, not 1ps")
        missing = set(names) - {name for group in codes.values() for name in group}
        if missing:
            raise WindowError(f"{vcd_path} has no signal {', '.join(sorted(missing))}")

        changes = {name: [] for name in names}
        time = 0
        for line in vcd:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
            elif first in "01xzXZ":
                for name in codes.get(line[1:].strip(), ()):
                    changes[name].append((time, first))
        return changes, time


def rising(changes):
    return [time for time, value in changes if value == "1"]


def derive(vcd_path, log_path, lead, window):
    log = open(log_path).read()
    if "BENCH PASS" not in log.splitlines():
        raise WindowError(f"the workload run does not pass (see {log_path})")
    counted = re.search(r"^(\d+) keys in (\d+) cycles$", log, re.M)
    rate = re.search(r"^FIGURE keys_per_kcycle (\d+)$", log, re.M)
    if counted is None or rate is None:
        raise WindowError(f"{log_path} gives no key count of the window")

    changes, end_ps = read_trace(vcd_path, [CLOCK] + KEY_VALIDS)
    edges = rising(changes[CLOCK])
    if len(edges) < lead + window + 2:
        raise WindowError(f"{len(edges)} core clock edges, too few for the workload")
    periods = {later - earlier for earlier, later in zip(edges, edges[1:])}
    if len(periods) != 1:
        raise WindowError(f"the core clock period varies: {sorted(periods)} ps")
    period_ps = periods.pop()

    # each stream is offered a key on every edge from the first after set_stream until drain()
    spans = []
    for name in KEY_VALIDS:
        values = changes[name]
        rises = [time for time, value in values if value == "1"]
        falls = [time for time, value in values if value == "0" and rises and time > rises[0]]
        if len(rises) != 1 or len(falls) != 1:
            raise WindowError(f"{name} is not high for one stretch in the workload")
        spans.append((rises[0], falls[0]))
    if len(set(spans)) != 1:
        raise WindowError("the two key streams do not start and stop together")
    rise_ps, fall_ps = spans[0]
    if rise_ps not in edges or fall_ps not in edges:
        raise WindowError("a key stream does not change on a core clock edge")

    # core_cycles(lead) ends on the lead-th edge of the stream, which is the window's first
    first = edges.index(rise_ps)
    start_ps = edges[first + lead - 1]
    stop_ps = edges[first + lead - 1 + window]

    # drain() stops the keys on the window's last edge or the one after, as the simulator orders
    # the bench's task and its clock block; either way the window is the same stretch of time
    if (fall_ps - stop_ps) // period_ps not in (0, 1):
        raise WindowError(f"the keys stop {(fall_ps - stop_ps) / period_ps:.1f} cycles after the window")
    if int(counted.group(2)) not in (window, window + 1):
        raise WindowError(f"the bench counts {counted.group(2)} cycles in a window of {window}")
    return {"period_ps": period_ps, "first_edge_ps": edges[0], "rise_ps": rise_ps, "fall_ps": fall_ps,
            "start_ps": start_ps, "stop_ps": stop_ps, "end_ps": end_ps, "edges": edges,
            "keys": int(counted.group(1)), "rate": int(rate.group(1))}


def netlist_run(path):
    """Clock, power window and end of a sign-off report's power run, in ns."""
    try:
        report = json.load(open(path))
        workload_ns = float(report["figures"]["workload_ns"])
        power = report["checks"]["power"]
        items = {item["name"]: item["text"] for item in power["items"]}
        notes = power.get("notes", [])
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise WindowError(f"{path} gives no power run ({error!r})")

    try:
        period_ns = float(CLOCK_TEXT.search(items[CLOCK_ITEM]).group(1))
    except (KeyError, TypeError, AttributeError, ValueError):
        raise WindowError(f"{path} gives no clock of the power run (item {CLOCK_ITEM})")
    run = {"period_ns": period_ns, "workload_ns": workload_ns, "from_ns": None, "to_ns": None}

    # with a window, workload_ns is the window's length, and only the power check's note gives
    # where the run ends
    window_notes = [note for note in notes if note.startswith("activity is counted")]
    if not window_notes:
        run["end_ns"] = workload_ns
        return run
    window = WINDOW_NOTE.fullmatch(window_notes[0])
    if len(window_notes) != 1 or window is None:
        raise WindowError(f"{path} has an unread power note: {'; '.join(window_notes)}")
    try:
        run["from_ns"], run["to_ns"], run["end_ns"] = (float(value) for value in window.groups())
    except ValueError:
        raise WindowError(f"{path} has an unread power note: {window_notes[0]}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--bench", default="tb/route_lookup_env_pkg.sv")
    parser.add_argument("--design", default="designs/route_lookup.json")
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--report", nargs="*", default=[],
                        help="sign-off reports whose netlist runs must share the RTL run's time base")
    args = parser.parse_args()

    try:
        lead, window = bench_cycles(args.bench)
        found = derive(args.vcd, args.log, lead, window)
    except (OSError, WindowError) as error:
        print(f"power window: FAIL, {error}")
        return 1

    period_ns = found["period_ps"] / 1000
    start_ns = found["start_ps"] / 1000
    stop_ns = found["stop_ps"] / 1000
    clocks = json.load(open(args.design))["clocks"]
    sdc_ns = next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core")
    print(f"core clock          {period_ns:.3f} ns simulated, {sdc_ns:.3f} ns in the constraints, "
          f"first edge at {found['first_edge_ps'] / 1000:.3f} ns")
    print(f"keys offered        {found['rise_ps'] / 1000:.3f} to {found['fall_ps'] / 1000:.3f} ns")
    print(f"window              {lead} cycles after the keys start, {window} cycles long")
    print(f"                    from_ns = {start_ns:.3f}, to_ns = {stop_ns:.3f}")
    print(f"bench               {found['keys']} keys counted, {found['rate']} keys per kcycle")
    print(f"run ends            {found['end_ps'] / 1000:.3f} ns")

    failures = []
    if abs(period_ns - sdc_ns) > 0.01 * sdc_ns:
        failures.append(f"the simulated period {period_ns:.3f} ns is more than 1% off {sdc_ns:.3f} ns")

    # the netlist run must keep the RTL run's clock, or its window lies elsewhere. The note rounds
    # its times (20891.3 for 20891.325), well inside the margins in cycles.
    end_ns = found["end_ps"] / 1000
    if args.report:
        print(f"{'sign-off report':<64}{'clock_ns':>10}{'from_ns':>10}{'to_ns':>10}{'end_ns':>10}")
    for path in args.report:
        try:
            run = netlist_run(path)
        except WindowError as error:
            failures.append(str(error))
            continue

        window = ["whole run", ""]
        if run["from_ns"] is not None:
            window = [f"{run['from_ns']:.1f}", f"{run['to_ns']:.1f}"]
        print(f"{path:<63} {run['period_ns']:>10.4f}{window[0]:>10}{window[1]:>10}{run['end_ns']:>10.1f}")
        if abs(run["period_ns"] - period_ns) > 0.0002:
            failures.append(f"{path}: the netlist run's clock has {run['period_ns']:.4f} ns, "
                            f"the RTL run's {period_ns:.4f} ns")
        length_cycles = (run["end_ns"] - end_ns) / period_ns
        if abs(length_cycles) > 2:
            failures.append(f"{path}: the netlist run ends {length_cycles:+.1f} cycles from the RTL run")
        if run["from_ns"] is None:
            continue

        off = max(abs(run["from_ns"] - start_ns), abs(run["to_ns"] - stop_ns)) / period_ns
        if off > 1:
            failures.append(f"{path}: the netlist run counts power from {run['from_ns']} to "
                            f"{run['to_ns']} ns, {off:.1f} cycles off the window")
        length_off = (run["workload_ns"] - (run["to_ns"] - run["from_ns"])) / period_ns
        if abs(length_off) > 1:
            failures.append(f"{path}: workload_ns is {run['workload_ns']} ns, "
                            f"{length_off:+.1f} cycles off its window's length")

    print(f"{'configuration':<44}{'from_ns':>12}{'to_ns':>12}{'off (cycles)':>14}")
    for path in args.config:
        try:
            with open(path, "rb") as file:
                power = tomllib.load(file).get("power", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{path} cannot be read ({error})")
            continue
        if not isinstance(power.get("from_ns"), (int, float)) or not isinstance(power.get("to_ns"), (int, float)):
            failures.append(f"{path} sets no window as times (power.from_ns, power.to_ns)")
            continue
        off = max(abs(power["from_ns"] - start_ns), abs(power["to_ns"] - stop_ns)) / period_ns
        print(f"{path:<44}{power['from_ns']:>12.3f}{power['to_ns']:>12.3f}{off:>14.2f}")
        if off > 1:
            failures.append(f"{path} sets {power['from_ns']} to {power['to_ns']} ns, "
                            f"{off:.1f} cycles off the window")

    for failure in failures:
        print(f"power window: FAIL, {failure}")
    if failures:
        return 1
    print(f"power window: pass, {len(args.config)} configurations within a cycle of "
          f"{start_ns:.3f} to {stop_ns:.3f} ns, {len(args.report)} sign-off runs on the traced clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
