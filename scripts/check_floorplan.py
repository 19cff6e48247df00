#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# routing and supply layer limits of each level, from the specification
LAYER_LIMITS = {
    "lookup_bank": ("M5", "M5"),
    "search_reorder": ("M6", "M6"),
    "route_lookup": ("M7", "M9"),
}
FLIPPED_ORIENTATIONS = {"FN", "S", "FW", "E"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_settings(paths):
    """The `set name value` lines of Tcl settings files; braces give lists."""
    settings = {}
    for path in paths:
        text = open(path).read()
        position = 0
        pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
        while True:
            match = pattern.search(text, position)
            if match is None:
                break
            name = match.group(1)
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                settings[name] = parse_list(text[start + 1:end])
                position = end + 1
            else:
                end = text.index("\n", start)
                settings[name] = text[start:end].split("#")[0].strip()
                position = end
    return settings


def parse_list(text):
    items, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            if depth > 0:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth > 0:
                word += character
            else:
                items.append(parse_list(word) if "{" in word or " " in word.strip() else word)
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += character
    if word:
        items.append(word)
    return items


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.cell_class = {}
        self.pins = {}
        self.directions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
                self.directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                self.cell_class[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif pin is not None and words[0] == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                self.pins[macro][pin]["rects"].append((layer, box))

    def signal_pin_edge(self, macro):
        """The side of the unturned macro on which all its signal pins lie."""
        width, height = self.size[macro]
        edges = set()
        for pin in self.pins[macro].values():
            if pin["use"] != "SIGNAL":
                continue
            for _, (x0, y0, x1, y1) in pin["rects"]:
                if x0 <= 0.001:
                    edges.add("left")
                elif x1 >= width - 0.001:
                    edges.add("right")
                elif y0 <= 0.001:
                    edges.add("bottom")
                else:
                    edges.add("top")
        return edges


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for name, body in self.sections(text):
            statements = [part.strip() for part in body.split(";")]
            if name == "COMPONENTS":
                for statement in statements:
                    self.add_component(statement)
            elif name == "PINS":
                for statement in statements:
                    self.add_pin(statement)
            elif name == "BLOCKAGES":
                for statement in statements:
                    self.add_blockage(statement)
            elif name == "NETS":
                for statement in statements:
                    self.add_net(statement)
            elif name == "SPECIALNETS":
                self.special_layers.update(re.findall(r"\b(M\d+)\b", body))

    @staticmethod
    def sections(text):
        for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                                 text, re.S | re.M):
            yield match.group(1), match.group(2)

    def add_component(self, statement):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            return
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                        place.group(4))
        self.components[unescape(name)] = (master, location)

    def add_pin(self, statement):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            return
        name, _, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        self.pins[unescape(name)] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": [layer[0] for layer in layers],
            "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            if place else None,
        }

    def add_blockage(self, statement):
        if not statement.startswith("- PLACEMENT"):
            return
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement):
            self.blockages.append((soft, [int(value) / self.units for value in box]))

    def add_net(self, statement):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            return
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in connections
                                     if not re.fullmatch(r"-?\d+", inst)]
        self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, args):
        self.args = args
        self.settings = read_settings(args.settings)
        self.lef = Lef(args.lef)
        self.layout = Def(args.def_file)
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")

    def run(self):
        self.check_layers()
        self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_scan()
        print(f"{len(self.failures)} failed" if self.failures else "floorplan and scan targets met")
        return 1 if self.failures else 0

    def check_layers(self):
        signal_limit, supply_limit = LAYER_LIMITS[self.args.level]
        top = self.settings.get("top_routing_layer")
        if top is None:
            self.fail("settings give no top_routing_layer")
            return
        if layer_number(top) > layer_number(signal_limit):
            self.fail(f"top_routing_layer {top} is above the level's limit {signal_limit}")
        signal_range = self.settings.get("signal_layers", "")
        if signal_range.split("-")[-1] != top:
            self.fail(f"signal_layers {signal_range} do not end at top_routing_layer {top}")
        supply = self.settings.get("supply_pin_layer", "")
        if layer_number(supply) is None or layer_number(supply) > layer_number(supply_limit):
            self.fail(f"supply_pin_layer {supply} is above the level's limit {supply_limit}")
        high_wires = [layer for layer in self.layout.wire_layers
                      if layer_number(layer) > layer_number(signal_limit)]
        if high_wires:
            self.fail(f"signal wires on {' '.join(sorted(high_wires))}, above {signal_limit}")
        high_supply = [layer for layer in self.layout.special_layers
                       if layer_number(layer) and layer_number(layer) > layer_number(supply_limit)]
        if high_supply:
            self.fail(f"supply wires on {' '.join(sorted(high_supply))}, above {supply_limit}")
        self.note(f"layers: signals to {top} (limit {signal_limit}), supply pins on {supply}")

    def area_by_kind(self):
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for name, (master, _) in self.layout.components.items():
            if master not in self.lef.size:
                self.fail(f"no LEF size for {master} of {name}")
                continue
            width, height = self.lef.size[master]
            kind = self.lef.cell_class.get(master, "")
            if kind.startswith("BLOCK"):
                areas["macros"] += width * height
            elif "WELLTAP" in kind or "ENDCAP" in kind or master.startswith("TAPCELL"):
                areas["taps"] += width * height
            elif master.startswith(("FILLER", "DECAP")):
                continue
            else:
                areas["cells"] += width * height
        return areas

    def check_utilization(self):
        target = self.settings.get("target_utilization")
        if target is None:
            self.note("utilization: no target at this level")
            return
        target = float(target)
        x0, y0, x1, y1 = self.layout.die
        core = (x1 - x0) * (y1 - y0)
        areas = self.area_by_kind()
        growth = float(self.settings["placed_cell_growth"]) if self.args.stage != "route" else 1.0
        tolerance = float(self.settings["utilization_tolerance"])
        now = 100.0 * sum(areas.values()) / core
        expected = 100.0 * (areas["cells"] * growth + areas["taps"] + areas["macros"]) / core
        self.note(f"utilization: {now:.1f}% now, {expected:.1f}% expected after routing "
                  f"(cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros "
                  f"{areas['macros']:.0f} um2 in {core:.0f} um2)")
        if abs(expected - target) > tolerance:
            self.fail(f"utilization {expected:.1f}% expected, target {target:.0f}% "
                      f"+-{tolerance}")

    def macro_box(self, master, location):
        x, y, orientation = location
        width, height = self.lef.size[master]
        if orientation in {"W", "E", "FW", "FE"}:
            width, height = height, width
        return x, y, x + width, y + height

    def pin_side(self, master, orientation):
        edges = self.lef.signal_pin_edge(master)
        if len(edges) != 1:
            return None
        edge = edges.pop()
        mirror_x = {"FN": True, "S": True}.get(orientation, False)
        mirror_y = {"FS": True, "S": True}.get(orientation, False)
        if orientation not in {"N", "FN", "S", "FS"}:
            return None
        if edge in {"left", "right"} and mirror_x:
            edge = {"left": "right", "right": "left"}[edge]
        if edge in {"top", "bottom"} and mirror_y:
            edge = {"top": "bottom", "bottom": "top"}[edge]
        return edge

    def covered(self, region, soft):
        x0, y0, x1, y1 = region
        for blockage_soft, (bx0, by0, bx1, by1) in self.layout.blockages:
            if blockage_soft == soft and bx0 <= x0 + 0.001 and by0 <= y0 + 0.001 \
                    and bx1 >= x1 - 0.001 and by1 >= y1 - 0.001:
                return True
        return False

    def check_macros(self):
        masters = [self.settings[name] for name in ("sram_master", "regfile_master")
                   if name in self.settings]
        if not masters:
            self.note("macros: none at this level")
            return
        hard = float(self.settings["sram_hard_keepout"])
        soft = float(self.settings["sram_soft_keepout"])
        die_middle = (self.layout.die[0] + self.layout.die[2]) / 2.0
        count = 0
        for name, (master, location) in sorted(self.layout.components.items()):
            if master not in masters:
                continue
            count += 1
            if location is None:
                self.fail(f"macro {name} is not placed")
                continue
            x0, y0, x1, y1 = self.macro_box(master, location)
            side = self.pin_side(master, location[2])
            facing = "right" if (x0 + x1) / 2.0 < die_middle else "left"
            if side != facing:
                self.fail(f"macro {name} ({location[2]}) has its pins on the {side} edge, "
                          f"away from the logic on its {facing}")
                continue
            edge = x1 if side == "right" else x0
            step = 1 if side == "right" else -1
            # a routed DEF keeps no soft keep-outs
            keepouts = ((hard, False), (soft, True)) if self.args.stage != "route" else ((hard, False),)
            for depth, is_soft in keepouts:
                xs = sorted((edge, edge + step * depth))
                if not self.covered((xs[0], y0, xs[1], y1), is_soft):
                    kind = "soft" if is_soft else "hard"
                    self.fail(f"macro {name} has no {kind} keep-out of {depth} um before its pins")
        self.note(f"macros: {count} checked for orientation and keep-outs")

    def side_of(self, location):
        x, y = location
        x0, y0, x1, y1 = self.layout.die
        for side, distance in (("bottom", y - y0), ("top", y1 - y), ("left", x - x0),
                               ("right", x1 - x)):
            if abs(distance) < 0.5:
                return side
        return None

    def check_pins(self):
        groups = self.settings.get("pin_groups", [])
        clock_side, clock_name, clock_layer = self.settings["clock_pin"]
        layers = set(self.settings.get("pin_layers", []))
        supply_layer = self.settings["supply_pin_layer"]
        x0, y0, x1, y1 = self.layout.die
        checked = 0
        for name, pin in sorted(self.layout.pins.items()):
            if pin["location"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            if pin["use"] in {"POWER", "GROUND"}:
                if set(pin["layers"]) != {supply_layer}:
                    self.fail(f"supply pin {name} on {' '.join(sorted(set(pin['layers'])))}, "
                              f"not {supply_layer}")
                continue
            checked += 1
            side = self.side_of(pin["location"])
            if name == clock_name:
                middle = (x0 + x1) / 2.0 if clock_side in {"bottom", "top"} else (y0 + y1) / 2.0
                along = pin["location"][0] if clock_side in {"bottom", "top"} else pin["location"][1]
                if side != clock_side or abs(along - middle) > 1.0:
                    self.fail(f"clock pin {name} is not at the middle of the {clock_side} edge")
                if pin["layers"] != [clock_layer]:
                    self.fail(f"clock pin {name} on {' '.join(pin['layers'])}, not {clock_layer}")
                continue
            group = next((group for group in groups
                          if any(fnmatch.fnmatchcase(name.split("[")[0], pattern)
                                 or fnmatch.fnmatchcase(name, pattern) for pattern in group[2])),
                         None)
            if group is None:
                self.fail(f"pin {name} belongs to no pin group")
                continue
            want_side, stretch, _ = group
            if side != want_side:
                self.fail(f"pin {name} is on the {side} edge, not {want_side}")
                continue
            along = pin["location"][0] if side in {"bottom", "top"} else pin["location"][1]
            if stretch in {"low", "high"}:
                low, high = (x0, x1) if side in {"bottom", "top"} else (y0, y1)
                middle = (low + high) / 2.0
                if (stretch == "low") != (along < middle):
                    self.fail(f"pin {name} is in the wrong half of the {side} edge")
            elif stretch != "all":
                start, end = (float(value) for value in stretch.split("-"))
                if not start <= along <= end:
                    self.fail(f"pin {name} at {along:.3f} um lies outside {stretch} um of the {side} edge")
            if not set(pin["layers"]) <= layers:
                self.fail(f"pin {name} on {' '.join(pin['layers'])}, not {' '.join(sorted(layers))}")
        self.note(f"pins: {checked} signal pins checked for edge and layer")

    def check_scan(self):
        exempt = self.settings.get("scan_exempt", [])
        plain, scan = [], []
        for name, (master, _) in self.layout.components.items():
            if master.startswith("DFFHQN"):
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt):
                    plain.append(name)
            elif master.startswith("SDFH"):
                scan.append(name)
        for name in sorted(plain)[:20]:
            self.fail(f"plain flop {name} outside the synchronizers")
        if len(plain) > 20:
            self.fail(f"{len(plain)} plain flops in all")
        self.note(f"scan: {len(scan)} scan flops, {len(plain)} plain flops outside the synchronizers")
        self.check_chains(scan)

    def check_chains(self, scan):
        driver = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    continue
                master = self.layout.components.get(inst, (None, None))[0]
                if self.lef.directions.get(master, {}).get(pin) == "OUTPUT":
                    driver[net] = (inst, pin)
        si_net = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if pin == "SI":
                    si_net[inst] = net
        scan_set = set(scan)
        previous = {}
        for flop in scan:
            net = si_net.get(flop)
            source = driver.get(net)
            while source and source[0] != "PIN" and source[0] not in scan_set:
                master = self.layout.components[source[0]][0]
                if not master.startswith(("BUF", "INV", "HB")):
                    break
                inputs = [net for net, pin in self.nets_of(source[0])
                          if self.lef.directions.get(master, {}).get(pin) == "INPUT"]
                source = driver.get(inputs[0]) if inputs else None
            previous[flop] = source
        loops = [flop for flop in scan if previous[flop] and previous[flop][0] == flop]
        if len(loops) == len(scan):
            if self.args.stage in ("place", "spares"):
                self.note("chains: not stitched yet")
            else:
                self.fail("scan chains are not stitched")
            return
        if loops:
            self.fail(f"{len(loops)} scan flops left off the chains")
        following = {}
        for flop, source in previous.items():
            if source and source[0] in scan_set and source[0] != flop:
                following[source[0]] = flop
        heads = [flop for flop, source in previous.items() if source and source[0] == "PIN"]
        limit = int(self.settings["scan_chain_limit"])
        end_exempt = self.settings.get("scan_end_exempt", [])
        lengths = []
        for head in sorted(heads, key=lambda flop: previous[flop][1]):
            scan_input = previous[head][1]
            chain = [head]
            while chain[-1] in following and len(chain) <= len(scan):
                chain.append(following[chain[-1]])
            lengths.append(len(chain))
            if len(chain) > limit:
                self.fail(f"scan chain from {scan_input} holds {len(chain)} flops, over {limit}")
            clocks = sorted({self.clock_root(flop, driver) for flop in chain})
            if len(clocks) > 1:
                self.fail(f"scan chain from {scan_input} mixes the clocks {' '.join(map(str, clocks))}")
            if any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in end_exempt):
                self.fail(f"scan chain from {scan_input} ends on the synchronizer stage {chain[-1]}")
            outputs = self.reached_outputs(chain[-1])
            wanted = scan_input.replace("scan_in", "scan_out")
            if wanted not in outputs:
                self.fail(f"scan chain from {scan_input} ends at {' '.join(outputs) or 'no port'}, "
                          f"not {wanted}")
        on_chains = sum(lengths)
        if on_chains + len(loops) != len(scan):
            self.fail(f"{len(scan) - on_chains - len(loops)} scan flops on no chain from a scan input")
        if self.args.stage not in ("place", "spares"):
            used = {previous[head][1] for head in heads}
            for name, pin in sorted(self.layout.pins.items()):
                if name.startswith("scan_in[") and name not in used and \
                        len(self.layout.nets.get(name, [])) <= 1:
                    self.fail(f"{name} drives no chain")
        self.note(f"chains: {len(heads)}, longest {max(lengths) if lengths else 0}")

    def clock_root(self, flop, driver):
        """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = next((net for net, pin in self.nets_of(flop) if pin == "CLK"), None)
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.layout.components[source[0]][0]
            if not master.startswith(("BUF", "INV", "HB", "ICG", "CKINV")):
                return f"{source[0]}/{source[1]}"
            wanted = "CLK" if master.startswith("ICG") else "A"
            net = next((net for net, pin in self.nets_of(source[0]) if pin == wanted), None)
        return None

    def reached_outputs(self, flop):
        """Output ports that a flop's QN reaches through buffers and inverters."""
        nets = [net for net, pin in self.nets_of(flop) if pin == "QN"]
        reached, seen = set(), set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN":
                    if self.layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        reached.add(pin)
                    continue
                master = self.layout.components.get(inst, (None, None))[0] or ""
                if master.startswith(("BUF", "INV", "HB")) and \
                        self.lef.directions.get(master, {}).get(pin) == "INPUT":
                    nets += [out for out, out_pin in self.nets_of(inst)
                             if self.lef.directions.get(master, {}).get(out_pin) == "OUTPUT"]
        return sorted(reached)

    def nets_of(self, inst):
        if not hasattr(self, "_pins_of"):
            self._pins_of = {}
            for net, connections in self.layout.nets.items():
                for name, pin in connections:
                    self._pins_of.setdefault(name, []).append((net, pin))
        return self._pins_of.get(inst, [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LAYER_LIMITS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--stage", choices=("place", "spares", "scan", "route"), default="place",
                        help="chains must be stitched from scan on; cell growth counts before route")
    args = parser.parse_args()
    sys.exit(Checker(args).run())


if __name__ == "__main__":
    main()
