#!/usr/bin/env python3
"""Count the placed cells of a layout by the step of the flow that put them there."""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_settings  # noqa: E402

CAUSES = [
    ("synthesis", "synthesis"),
    ("port", "port buffers"),
    ("repair", "repair buffers"),
    ("rebuilt", "rebuilt logic"),
    ("hold", "hold buffers"),
    ("hold_delay", "hold delay cells"),
    ("scan", "scan-out buffers"),
    ("latch", "lockup latches"),
    ("clock", "clock tree"),
    ("clock_delay", "clock delay cells"),
    ("reset_order", "reset-order buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("unknown", "unclassified"),
]

# instance names that the router's own steps and the flow scripts give to new cells
NAME_CAUSES = [
    (re.compile(r"hold\d+"), "hold"),
    (re.compile(r"(input|output)\d+"), "port"),
    (re.compile(r"(rebuffer|load_slew|max_length|wire)\d+"), "repair"),
    (re.compile(r"remap\d+"), "rebuilt"),
    (re.compile(r"clkbuf_.*"), "clock"),
    (re.compile(r".*clock_delay_[0-9_]+"), "clock_delay"),
    (re.compile(r".*_macro_root"), "clock"),
    (re.compile(r"reset_order\d*"), "reset_order"),
]

# a row cell of the kit; any other master is a macro or a hardened partition
ROW_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+")
TIE_CELL = re.compile(r"TIE(HI|LO).*")
LATCH_CELL = re.compile(r"(DLL|DHL).*")
DELAY_CELL = re.compile(r"HB\d.*")
# delay cells that hold repair or the clock tree place count apart from their buffers
DELAY_CAUSES = {"hold": "hold_delay", "clock": "clock_delay"}
SPARE_CELL = re.compile(r"spare_.*")
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Instance names and cell types of a flat netlist."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[unescape(match.group(2).lstrip("\\"))] = match.group(1)
    return cells


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.declared = None
        self.unplaced = 0

    def read(self):
        inside = False
        with open(self.path) as handle:
            for line in handle:
                statement = line.strip()
                if not inside:
                    if statement.startswith("COMPONENTS "):
                        inside = True
                        self.declared = int(statement.split()[1])
                    continue
                if statement.startswith("END COMPONENTS"):
                    return
                if statement.startswith("- "):
                    self.add_component(statement)

    def add_component(self, statement):
        fields = statement.split()
        self.components[unescape(fields[1])] = fields[2]
        if not {"PLACED", "FIXED", "COVER"} & set(fields):
            self.unplaced += 1


def classify(layout, synthesized, scan_buffer, tap_masters, filler_masters):
    counts = {key: 0 for key, _ in CAUSES}
    others = {"taps": 0, "fillers": 0, "blocks": 0}
    unknown = []
    for name, master in layout.components.items():
        if master in filler_masters:
            others["fillers"] += 1
            continue
        if master in tap_masters:
            others["taps"] += 1
            continue
        if not ROW_CELL.fullmatch(master):
            others["blocks"] += 1
            continue
        if SPARE_CELL.fullmatch(name):
            cause = "spare"
        elif TIE_CELL.fullmatch(master):
            cause = "tie"
        elif name in synthesized:
            cause = "synthesis"
        elif scan_buffer.fullmatch(name):
            cause = "scan"
        elif LATCH_CELL.fullmatch(master):
            cause = "latch"
        else:
            cause = next((cause for pattern, cause in NAME_CAUSES if pattern.fullmatch(name)), "unknown")
            if cause in DELAY_CAUSES and DELAY_CELL.fullmatch(master):
                cause = DELAY_CAUSES[cause]
        counts[cause] += 1
        if cause == "unknown":
            unknown.append(f"{name} {master}")
    return counts, others, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the level")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--scan-ports", nargs="+", default=["scan_out"])
    parser.add_argument("--unclassified-limit", type=float, default=0.1,
                        help="largest share of unclassified placed cells, in percent")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tap_masters = {settings["tap_master"]}
    filler_masters = set(settings["filler_cells"])

    failures = []
    layout = Layout(args.def_path)
    layout.read()
    if layout.declared is None:
        sys.exit(f"cell causes: FAIL, {args.def_path} has no COMPONENTS section")
    if len(layout.components) != layout.declared:
        failures.append(f"COMPONENTS declares {layout.declared} and holds {len(layout.components)}")

    netlist = read_netlist(args.netlist)
    synthesized = {name for name, cell in netlist.items() if ROW_CELL.fullmatch(cell)}
    if not synthesized:
        failures.append(f"{args.netlist} holds no row cell")

    # The stitch reuses a buffer that already drives a scan output, and names only the
    # buffers that it adds.
    ports = "|".join(re.escape(port) for port in args.scan_ports)
    scan_buffer = re.compile(rf"({ports})(\[\d+\])?_buffer")
    counts, others, unknown = classify(layout, synthesized, scan_buffer, tap_masters, filler_masters)
    placed = sum(counts.values())
    if placed == 0:
        failures.append("no placed row cell")

    print(f"{args.def_path}")
    print(f"{'cause':<22}{'cells':>9}{'share':>9}")
    for key, label in CAUSES:
        share = 100.0 * counts[key] / placed if placed else 0.0
        print(f"{label:<22}{counts[key]:>9,}{share:>8.1f}%")
    print(f"{'placed cells':<22}{placed:>9,}")
    print(f"{'taps':<22}{others['taps']:>9,}")
    print(f"{'fillers':<22}{others['fillers']:>9,}")
    print(f"{'macros and blocks':<22}{others['blocks']:>9,}")
    kept = sum(1 for name in synthesized if name in layout.components)
    print(f"synthesized netlist: {len(synthesized):,} row cells, {kept:,} of them placed under their own name")
    if layout.unplaced:
        print(f"note: {layout.unplaced} components are not placed")

    share = 100.0 * counts["unknown"] / placed if placed else 0.0
    if share > args.unclassified_limit:
        failures.append(f"{counts['unknown']} unclassified cells, {share:.2f}% against at most "
                        f"{args.unclassified_limit}%")
        for line in unknown[:20]:
            print(f"  unclassified: {line}")

    if failures:
        for failure in failures:
            print(f"cell causes: FAIL, {failure}")
        return 1
    print(f"cell causes: pass, {counts['unknown']} unclassified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
