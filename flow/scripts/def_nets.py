"""Strict readers of LEF pins and of DEF components, ports and nets, wires included."""

import os
import re


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# orientations as (x, y) of a point of the unturned macro, given its width and height
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.directions = {}
        self.centers = {}


def read_lef(paths):
    """Size, pin directions and pin centres of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such LEF file")
        macro = pin = None
        boxes = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    if macro.size is None:
                        raise LayoutError(f"{path}: macro {macro.name} has no SIZE")
                    macro = None
                elif words[0] == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                    macro.directions[pin] = "INPUT"
                elif pin is None:
                    continue
                elif words[0] == "END" and words[1:2] == [pin]:
                    if boxes:
                        macro.centers[pin] = (
                            (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                    pin = None
                elif words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif words[0] == "RECT":
                    boxes.append([float(value) for value in words[1:5]])
    return macros


class Component:
    __slots__ = ("master", "x", "y", "orient", "placed")

    def __init__(self, master, x, y, orient, placed):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = placed


class Port:
    __slots__ = ("direction", "use", "x", "y")

    def __init__(self, direction, use, x, y):
        self.direction = direction
        self.use = use
        self.x = x
        self.y = y


class Net:
    __slots__ = ("name", "pins", "use", "wire", "routed")

    def __init__(self, name, pins):
        self.name = name
        self.pins = pins
        self.use = "SIGNAL"
        self.wire = {}
        self.routed = False


COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO",
                  "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE"}
PORT_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE", "LAYER", "PLACED", "FIXED", "COVER", "PORT",
             "POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
             "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
             "ANTENNAMODEL", "ANTENNAPINMAXAREACAR"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
            "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FREQUENCY", "FIXEDBUMP"}
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"COMPONENTS", "PINS", "NETS"}
NUMBER = re.compile(r"-?\d+")


class Layout:
    """Components, ports and nets of a DEF; an unread statement or a short section fails."""

    def __init__(self, path, layers=None):
        self.path = path
        self.layers = layers
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.declared = {}
        self.counted = 0
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such DEF file")
        self.read()

    def fail(self, line_number, text):
        raise LayoutError(f"{self.path}:{line_number}: {text}")

    def read(self):
        section = None
        tokens = []
        start = 0
        with open(self.path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in SECTIONS and len(words) >= 2:
                        section = words[0]
                        self.declared[section] = int(words[1])
                        self.counted = 0
                    continue
                if words[0] == "END" and not tokens:
                    if words[1:2] != [section]:
                        self.fail(line_number, f"{section} ends with '{line.strip()}'")
                    if self.counted != self.declared[section]:
                        self.fail(line_number, f"{section} declares {self.declared[section]} and holds "
                                  f"{self.counted}")
                    section = None
                    continue
                if not tokens:
                    if words[0] != "-":
                        self.fail(line_number, f"unread line in {section}: {line.strip()[:60]}")
                    start = line_number
                tokens.extend(words)
                if tokens[-1] == ";":
                    self.counted += 1
                    try:
                        self.statement(section, tokens[:-1])
                    except (ValueError, IndexError, LayoutError) as error:
                        self.fail(start, f"unread {section} statement ({error})")
                    tokens = []
        if section is not None:
            raise LayoutError(f"{self.path}: file ends inside {section}")
        for section in SECTIONS:
            if section not in self.declared:
                raise LayoutError(f"{self.path}: no {section} section")
        if self.units is None:
            raise LayoutError(f"{self.path}: no UNITS DISTANCE MICRONS")

    def statement(self, section, tokens):
        if section == "COMPONENTS":
            self.component(tokens)
        elif section == "PINS":
            self.port(tokens)
        else:
            self.net(tokens)

    @staticmethod
    def options(tokens, start, keys):
        """Split '+ KEY values' groups; an unknown key fails."""
        groups = []
        index = start
        while index < len(tokens):
            if tokens[index] != "+":
                raise LayoutError(f"'{tokens[index]}' where '+' was expected")
            key = tokens[index + 1]
            if key not in keys:
                raise LayoutError(f"unknown key {key}")
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            groups.append((key, tokens[index + 2:end]))
            index = end
        return groups

    def component(self, tokens):
        name, master = unescape(tokens[1]), tokens[2]
        x = y = None
        orient = "N"
        placed = False
        for key, values in self.options(tokens, 3, COMPONENT_KEYS):
            if key in {"PLACED", "FIXED", "COVER"}:
                x, y = int(values[1]) / self.units, int(values[2]) / self.units
                orient = values[4]
                placed = True
        self.components[name] = Component(master, x, y, orient, placed)

    def port(self, tokens):
        name = unescape(tokens[1])
        direction, use, x, y = "INPUT", "SIGNAL", None, None
        for key, values in self.options(tokens, 2, PORT_KEYS):
            if key == "DIRECTION":
                direction = values[0]
            elif key == "USE":
                use = values[0]
            elif key in {"PLACED", "FIXED", "COVER"} and x is None:
                x, y = int(values[1]) / self.units, int(values[2]) / self.units
        self.ports[name] = Port(direction, use, x, y)

    def net(self, tokens):
        name = unescape(tokens[1])
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            words = tokens[index + 1:end]
            if words[0] == "PIN":
                pins.append((None, unescape(words[1])))
            else:
                pins.append((unescape(words[0]), words[1]))
            index = end + 1
        net = Net(name, pins)
        groups = []
        while index < len(tokens):
            if tokens[index] != "+":
                raise LayoutError(f"'{tokens[index]}' where '+' was expected")
            key = tokens[index + 1]
            end = index + 2
            if key in WIRE_KEYS:
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                self.wiring(net, tokens[index + 2:end])
            elif key in NET_KEYS:
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                groups.append((key, tokens[index + 2:end]))
            else:
                raise LayoutError(f"unknown key {key}")
            index = end
        for key, values in groups:
            if key == "USE":
                net.use = values[0]
        self.nets[name] = net

    def wiring(self, net, tokens):
        """Length of wire on each layer, in microns; vias, patches and virtual jumps add none."""
        net.routed = True
        index = 0
        while index < len(tokens):
            layer = tokens[index]
            if self.layers is not None and layer not in self.layers:
                raise LayoutError(f"wire on unknown layer {layer}")
            index += 1
            previous = None
            after_via = False
            while index < len(tokens) and tokens[index] != "NEW":
                token = tokens[index]
                if token == "TAPER":
                    index += 1
                elif token in {"TAPERRULE", "STYLE", "MASK"}:
                    index += 2
                elif token == "RECT":
                    index += 7
                elif token == "VIRTUAL":
                    previous = self.point(tokens, index + 1, previous)
                    index += 5
                elif token == "(":
                    point = self.point(tokens, index, previous)
                    if previous is not None:
                        if after_via:
                            raise LayoutError("wire goes on past a via within one path")
                        length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        net.wire[layer] = net.wire.get(layer, 0.0) + length / self.units
                    previous = point
                    index = tokens.index(")", index) + 1
                elif NUMBER.fullmatch(token) and previous is None:
                    index += 1
                elif re.fullmatch(r"[A-Za-z_][\w\[\].$/-]*", token) and previous is not None:
                    after_via = True
                    index += 1
                else:
                    raise LayoutError(f"unread wire token {token}")
            index += 1

    @staticmethod
    def point(tokens, index, previous):
        if tokens[index] != "(":
            raise LayoutError(f"'{tokens[index]}' where a point was expected")
        x, y = tokens[index + 1], tokens[index + 2]
        if x == "*":
            x = previous[0]
        if y == "*":
            y = previous[1]
        return int(x), int(y)


class Pins:
    """Pin directions and places of a layout, from its DEF and the LEF of its masters."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        missing = sorted({component.master for component in layout.components.values()
                          if component.master not in macros})
        if missing:
            raise LayoutError(f"{layout.path}: masters without LEF: {' '.join(missing[:8])}")

    def direction(self, instance, pin):
        if instance is None:
            port = self.layout.ports.get(pin)
            if port is None:
                raise LayoutError(f"net names port {pin}, which PINS lacks")
            # an input port drives the net inside
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction, port.direction)
        component = self.layout.components.get(instance)
        if component is None:
            raise LayoutError(f"net names instance {instance}, which COMPONENTS lacks")
        macro = self.macros[component.master]
        if pin not in macro.directions:
            raise LayoutError(f"{component.master} has no pin {pin}")
        return macro.directions[pin]

    def place(self, instance, pin):
        if instance is None:
            port = self.layout.ports[pin]
            return (port.x, port.y) if port.x is not None else None
        component = self.layout.components[instance]
        if not component.placed:
            return None
        macro = self.macros[component.master]
        width, height = macro.size
        center = macro.centers.get(pin, (width / 2, height / 2))
        turned = ORIENTATIONS[component.orient](center[0], center[1], width, height)
        return component.x + turned[0], component.y + turned[1]

    def spread(self, pins):
        """Half perimeter of the box around the placed pins, in microns."""
        places = [place for place in (self.place(instance, pin) for instance, pin in pins) if place]
        if len(places) < 2:
            return 0.0
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        return max(xs) - min(xs) + max(ys) - min(ys)
