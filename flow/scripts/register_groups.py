#!/usr/bin/env python3
"""Flops of a routed level by unit and register, with their power and load duty in the key window,
and the clock tree's and hold buffers' power."""

import argparse
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import Layout, LayoutError, Pins, read_lef  # noqa: E402

FLOP = re.compile(r"(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)\w*_ASAP7_75t_[A-Z]+")
GATE = re.compile(r"ICG\w*_ASAP7_75t_[A-Z]+")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_[A-Z]+")
HOLD = re.compile(r"hold\d+")
SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"(\[\d+\])+$")


class GroupError(Exception):
    pass


def register_of(instance, kept):
    """Unit and register of a flop's instance or a traced variable (u_queue0.entry_q[3][12]$_DFFE_PP_).
    Generate blocks below the last instance are words of one register (u_boundaries.shadow_boundary[4]
    .value), unless the unit matches kept (the search pipeline's stages)."""
    name = SUFFIX.sub("", instance)
    unit, _, register = name.rpartition(".")
    register = INDEX.sub("", register)
    parts = unit.split(".") if unit else []
    last = max((index for index, part in enumerate(parts) if part.startswith("u_")), default=-1)
    words = parts[last + 1:]
    if words and not kept.search(unit):
        unit = ".".join(parts[:last + 1])
        register = ".".join(INDEX.sub("", part) for part in words) + "." + register
    return unit, register


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise GroupError(f"{path} has the columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise GroupError(f"{path}:{number}: unread line")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


class ClockTree:
    """Cells from each clock port to the clock pins, through buffers, inverters and gates."""

    def __init__(self, layout, pins, ports):
        loads = {}
        outputs = {}
        for net in layout.nets.values():
            for instance, pin in net.pins:
                if instance is None:
                    continue
                if pins.direction(instance, pin) == "OUTPUT":
                    outputs.setdefault(instance, []).append(net.name)
                else:
                    loads.setdefault(net.name, []).append((instance, pin))
        port_nets = {}
        for net in layout.nets.values():
            for instance, pin in net.pins:
                if instance is None and pin in ports:
                    port_nets[pin] = net.name
        missing = set(ports) - set(port_nets)
        if missing:
            raise GroupError(f"{layout.path} has no net on the clock port {', '.join(sorted(missing))}")

        self.cells = {}
        self.domain = {}
        self.gated = {}
        for port, start in port_nets.items():
            stack = [(start, None)]
            seen = set()
            while stack:
                net, gate = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in loads.get(net, ()):
                    master = layout.components[instance].master
                    if GATE.fullmatch(master) and pin == "CLK":
                        self.cells[instance] = port
                        stack += [(output, instance) for output in outputs.get(instance, ())]
                    elif PASS_THROUGH.fullmatch(master):
                        self.cells[instance] = port
                        stack += [(output, gate) for output in outputs.get(instance, ())]
                    elif FLOP.fullmatch(master) and pin == "CLK":
                        self.domain[instance] = port
                        self.gated[instance] = gate


def read_trace(path, scope, registers, clocks, kept):
    """Times in ps at which each register's words change, and the clocks' rising edges."""
    wanted = {}
    codes = {}
    scopes = []
    prefix = scope + "."
    with open(path) as vcd:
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
                full = ".".join(scopes + [words[4]])
                if full in clocks:
                    codes.setdefault(words[3], set()).add(full)
                elif full.startswith(prefix):
                    name = full[len(prefix):]
                    key = register_of(name, kept)
                    if key in registers:
                        codes.setdefault(words[3], set()).add((key, name))
                        wanted.setdefault(key, set()).add(name)
            elif words[0] == "$enddefinitions":
                break
            words = []

        changes = {key: {name: [] for name in names} for key, names in wanted.items()}
        edges = {clock: [] for clock in clocks}
        time = 0
        for line in vcd:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                continue
            if first in "01xzXZ":
                code = line[1:].strip()
            elif first in "bBrR":
                code = line.split()[1]
            else:
                continue
            for key in codes.get(code, ()):
                if key in edges:
                    if first == "1":
                        edges[key].append(time)
                else:
                    changes[key[0]][key[1]].append(time)
    return changes, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the window run")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the level's instance in the traced run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the window")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_fabric"])
    parser.add_argument("--testbench", default="route_lookup_tb")
    parser.add_argument("--gate-uw", type=float,
                        help="a clock gate's own power in the window, in microwatts, where the level has none")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_L", help="the cell of the RTL's clock gate")
    parser.add_argument("--gate-out", help="file for the measured power of a clock gate, in microwatts")
    parser.add_argument("--kept-units", default=r"u_search_pipeline\.stage\[\d+\]$",
                        help="units whose generate index names a unit of its own, not a word")
    parser.add_argument("--tsv", help="the groups as a table for the record")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            power_settings = tomllib.load(file).get("power", {})
        start_ps = round(power_settings["from_ns"] * 1000)
        stop_ps = round(power_settings["to_ns"] * 1000)
        macros = read_lef(args.lef)
        layout = Layout(args.def_path)
        pins = Pins(layout, macros)
        tree = ClockTree(layout, pins, args.clocks)
        power = read_power(args.instances)
    except (OSError, KeyError, LayoutError, GroupError, tomllib.TOMLDecodeError) as error:
        print(f"register groups: FAIL, {error}")
        return 1

    flops = sorted(name for name, component in layout.components.items()
                   if FLOP.fullmatch(component.master) and not name.startswith("spare_"))
    missing = [name for name in flops + sorted(tree.cells) if name not in power]
    if missing:
        print(f"register groups: FAIL, {len(missing)} cells have no power, {missing[0]} first")
        return 1
    unclocked = [name for name in flops if name not in tree.domain]
    if unclocked:
        print(f"register groups: FAIL, {len(unclocked)} flops reached from no clock port, {unclocked[0]} first")
        return 1

    # An ungated flop whose output never switches in the window spends its internal power on its
    # clock pin. A flop of a cell or clock that has no idle one takes the core clock's figure,
    # scaled by the edges of its own clock.
    idle = {}
    for name in flops:
        master, internal, switching, _, _ = power[name]
        if switching == 0 and tree.gated[name] is None:
            idle.setdefault((tree.domain[name], master), []).append(internal)
    clock_pin = {key: statistics.median(values) for key, values in idle.items()}
    core_pin = {master: value for (clock, master), value in clock_pin.items() if clock == args.clocks[0]}
    if not core_pin:
        print("register groups: FAIL, no ungated flop of the core clock is idle in the window")
        return 1
    core_fallback = statistics.median(core_pin.values())

    kept = re.compile(args.kept_units)
    groups = {}
    for name in flops:
        groups.setdefault(register_of(name, kept), []).append(name)
    clock_names = [f"{args.testbench}.dut.{clock}" for clock in args.clocks]
    try:
        changes, edges = read_trace(args.vcd, args.scope, groups, clock_names, kept)
    except OSError as error:
        print(f"register groups: FAIL, {error}")
        return 1
    window_edges = {clock: sorted(time for time in edges[name] if start_ps <= time < stop_ps)
                    for clock, name in zip(args.clocks, clock_names)}
    if any(not found for found in window_edges.values()):
        print(f"register groups: FAIL, {args.vcd} has a clock without edges in the window")
        return 1
    rate = {clock: len(found) / len(window_edges[args.clocks[0]]) for clock, found in window_edges.items()}

    def pin_power(name):
        if tree.gated[name] is not None:
            return power[name][1]
        clock = tree.domain[name]
        master = power[name][0]
        if (clock, master) in clock_pin:
            return clock_pin[(clock, master)]
        return core_pin.get(master, core_fallback) * rate[clock]

    # a gate's own cost is its internal power, as its output's switching replaces that of the
    # clock pins that it gates
    gates = [power[name][1] + power[name][3] for name, port in tree.cells.items()
             if port == args.clocks[0] and layout.components[name].master == args.gate_cell]
    if gates:
        gate = statistics.median(gates)
        gate_source = f"median of the level's {len(gates)} {args.gate_cell} on {args.clocks[0]}"
    elif args.gate_uw is not None:
        gate = args.gate_uw * 1e-6
        gate_source = "given"
    else:
        print(f"register groups: FAIL, no clock gate on {args.clocks[0]} to measure, and none given")
        return 1
    if args.gate_out:
        with open(args.gate_out, "w") as out:
            out.write(f"{gate * 1e6:.4f}\n")
    rows = []
    unmatched = []
    for key, members in groups.items():
        domains = {tree.domain[name] for name in members}
        if len(domains) != 1:
            print(f"register groups: FAIL, {'.'.join(key)} spans the clocks {', '.join(sorted(domains))}")
            return 1
        clock = domains.pop()
        gated = sum(1 for name in members if tree.gated[name])
        total = sum(power[name][4] for name in members)
        clock_power = sum(pin_power(name) for name in members)
        duty = word_duty = saving = word_saving = None
        words = len(changes.get(key, ()))
        if key not in changes:
            unmatched.append(".".join(key))
        else:
            # an array can take a gate for each word, which opens only when that word loads
            edge_set = set(window_edges[clock])
            loads = {name: {time for time in times if time in edge_set} for name, times in changes[key].items()}
            duty = len(set().union(*loads.values())) / len(edge_set)
            word_duty = statistics.mean(len(times) / len(edge_set) for times in loads.values())
            if not gated:
                saving = clock_power * (1 - duty) - gate * rate[clock]
                if words > 1:
                    word_saving = clock_power * (1 - word_duty) - words * gate * rate[clock]
        # synthesis names a flop that the RTL loads under a condition ..DFFE.. or ..SDFFE..
        enables = sum(1 for name in members if re.search(r"\$_S?DFFC?E_", name))
        enable = "yes" if enables == len(members) else "no" if enables == 0 else "some"
        rows.append((key, clock, len(members), gated, total, clock_power, duty, saving, words, word_duty,
                     word_saving, enable))

    def best(row):
        savings = [value for value in (row[7], row[10]) if value is not None]
        return max(savings) if savings else float("-inf")

    rows.sort(key=lambda row: -best(row))
    print(f"{args.def_path}, window {start_ps / 1000:.3f} to {stop_ps / 1000:.3f} ns, "
          f"{len(window_edges[args.clocks[0]])} edges of {args.clocks[0]}")
    print(f"clock gate's own power {gate * 1e6:.3f} uW ({gate_source})")
    print("clock-pin power of an idle flop (median internal power, uW): " +
          ", ".join(f"{master.split('_')[0]} on {clock} {value * 1e6:.3f} ({len(idle[(clock, master)])})"
                    for (clock, master), value in sorted(clock_pin.items())))
    def figure(value, scale, digits):
        return "" if value is None else f"{value * scale:.{digits}f}"

    print(f"{'unit':<40}{'register':<22}{'clock':<11}{'flops':>6}{'gated':>6}{'power uW':>10}"
          f"{'clock pin':>10}{'duty':>7}{'saving uW':>10}{'words':>6}{'word duty':>10}{'saving uW':>10}"
          f"{'enable':>8}")
    for key, clock, count, gated, total, clock_power, duty, saving, words, word_duty, word_saving, enable in rows:
        print(f"{key[0] or '(top)':<40}{key[1]:<22}{clock:<11}{count:>6}{gated:>6}{total * 1e6:>10.2f}"
              f"{clock_power * 1e6:>10.2f}{figure(duty, 1, 3):>7}{figure(saving, 1e6, 2):>10}"
              f"{words if words > 1 else '':>6}{figure(word_duty if words > 1 else None, 1, 3):>10}"
              f"{figure(word_saving, 1e6, 2):>10}{enable:>8}")

    flop_power = sum(row[4] for row in rows)
    tree_power = sum(power[name][4] for name in tree.cells)
    gate_power = sum(power[name][4] for name in tree.cells if GATE.fullmatch(layout.components[name].master))
    holds = [name for name in layout.components if HOLD.fullmatch(name)]
    hold_power = sum(power[name][4] for name in holds if name in power)
    spares = [name for name in layout.components if name.startswith("spare_") and name in power]
    print(f"flops                {len(flops):>6}{flop_power * 1e3:>10.3f} mW, of which clock pins "
          f"{sum(row[5] for row in rows) * 1e3:.3f} mW")
    for clock in args.clocks:
        cells = [name for name, port in tree.cells.items() if port == clock]
        print(f"clock tree {clock:<10}{len(cells):>6}{sum(power[name][4] for name in cells) * 1e3:>10.3f} mW")
    print(f"clock tree           {len(tree.cells):>6}{tree_power * 1e3:>10.3f} mW, gates {gate_power * 1e3:.3f} mW")
    print(f"hold buffers         {len(holds):>6}{hold_power * 1e3:>10.3f} mW")
    print(f"spare cells          {len(spares):>6}{sum(power[name][4] for name in spares) * 1e3:>10.3f} mW")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("unit\tregister\tclock\tflops\tgated\tpower_uw\tclock_pin_uw\tduty\tsaving_uw\t"
                        "words\tword_duty\tword_saving_uw\tenable\n")
            for key, clock, count, gated, total, clock_power, duty, saving, words, word_duty, word_saving, enable in rows:
                table.write(f"{key[0]}\t{key[1]}\t{clock}\t{count}\t{gated}\t{total * 1e6:.3f}\t"
                            f"{clock_power * 1e6:.3f}\t{figure(duty, 1, 4)}\t{figure(saving, 1e6, 3)}\t"
                            f"{words}\t{figure(word_duty, 1, 4)}\t{figure(word_saving, 1e6, 3)}\t{enable}\n")

    if unmatched:
        print(f"register groups: FAIL, {len(unmatched)} groups have no register in the trace, "
              f"{unmatched[0]} first")
        return 1
    print(f"register groups: pass, {len(rows)} groups of {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
