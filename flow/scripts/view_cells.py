#!/usr/bin/env python3
"""The cells that a hand-off view defines, with a hash of each definition, and the cells it uses."""

import hashlib
import os
import re

from chain_check import TOKEN

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
CORNERS = ("slow", "typical", "fast")


class ViewError(Exception):
    pass


class Cells:
    def __init__(self, kind):
        self.kind = kind
        self.defined = {}
        self.used = set()
        self.top = []
        self.design = None
        self.library = None
        self.corner = None

    def names(self):
        """Every cell, module, library and design name that the view holds."""
        return set(self.defined) | self.used | set(self.top) | ({self.design, self.library} - {None})


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def view_kind(path):
    name = os.path.basename(path).removesuffix(".tmp")
    for suffix, kind in ((".gds", "gds"), (".lef", "lef"), (".lib", "liberty"), (".v", "verilog"),
                         (".spef", "spef"), (".sdc", "sdc")):
        if name.endswith(suffix):
            return kind
    return "text"


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# gds

def gds_cells(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"does not read as GDS ({error})") from None
    layers = sorted(layout.layer_indexes(),
                    key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    cells = Cells("gds")
    cells.top = [cell.name for cell in layout.top_cells()]
    for cell in layout.each_cell():
        hasher = hashlib.sha256()
        for index in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                hasher.update(f"layer {layout.get_info(index)}\n".encode())
                hasher.update("\n".join(shapes).encode())
        instances = sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} "
                           f"{instance.na} {instance.nb}" for instance in cell.each_inst())
        hasher.update("\ninstances\n".encode())
        hasher.update("\n".join(instances).encode())
        cells.defined[cell.name] = hasher.hexdigest()
        cells.used.update(layout.cell(index).name for index in cell.each_child_cell())
    return cells


# lef

def lef_cells(path):
    cells = Cells("lef")
    lines = read_text(path).splitlines()
    name = None
    body = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if name is None:
            if words[:1] == ["MACRO"]:
                if len(words) != 2:
                    raise ViewError(f"line {number} does not parse: {line.strip()}")
                name = words[1]
                body = []
            continue
        if words == ["END", name]:
            if name in cells.defined:
                raise ViewError(f"defines MACRO {name} twice")
            cells.defined[name] = digest("\n".join(body))
            name = None
            continue
        body.append(" ".join(words))
        if words[:1] == ["FOREIGN"] and len(words) > 1:
            cells.used.add(words[1])
    if name is not None:
        raise ViewError(f"MACRO {name} has no END")
    return cells


# liberty

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    opening = text.index("{", start)
    depth = 0
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', text[opening:], re.S):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return opening + match.end()
    raise ViewError("has a group that never closes")


def liberty_cells(path):
    cells = Cells("liberty")
    text = read_text(path)
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)
    if library is None:
        raise ViewError("has no library group")
    cells.library = library[1]
    cells.corner = next((corner for corner in CORNERS if cells.library.endswith(f"_{corner}")), cells.library)
    position = library.end()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        end = group_end(text, match.start())
        name = match[1]
        if name in cells.defined:
            raise ViewError(f"defines cell {name} twice")
        cells.defined[name] = digest(" ".join(text[match.end():end].split()))
        position = end
    return cells


# verilog

def verilog_cells(path):
    cells = Cells("verilog")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    module = None
    start = 0
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if module is None:
            if token == "module":
                module = ""
                start = match.start()
            continue
        if module == "":
            module = token[1:] if token.startswith("\\") else token
            statement = []
            continue
        if token == "endmodule":
            if module in cells.defined:
                raise ViewError(f"defines module {module} twice")
            cells.defined[module] = digest(" ".join(text[start:match.end()].split()))
            module = None
            continue
        if token == ";":
            if statement and statement[0] not in VERILOG_KEYWORDS and statement[0] not in ("(", "module"):
                kind = statement[0]
                if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", kind) or len(statement) < 3:
                    raise ViewError(f"has a statement that does not parse near {kind}")
                cells.used.add(kind[1:] if kind.startswith("\\") else kind)
            statement = []
            continue
        statement.append(token)
    if module is not None:
        raise ViewError(f"module {module or 'without a name'} has no endmodule")
    return cells


# spef

def spef_cells(path):
    cells = Cells("spef")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                match = re.fullmatch(r'\*DESIGN\s+"([^"]*)"\s*', line)
                if match is None:
                    raise ViewError(f"has a *DESIGN line that does not parse: {line.strip()}")
                cells.design = match[1]
            elif "*D " in line:
                cells.used.update(re.findall(r"\*D\s+(\S+)", line))
    if cells.design is None:
        raise ViewError("has no *DESIGN line")
    return cells


# constraints and lists, where a cell or design name can only stand as a word of its own

def name_pattern(names):
    """A cell name that stands alone; a word followed by / is an instance of a path and stays."""
    choices = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    return re.compile(rf"(?<![\w$\\])({choices})(?![\w$/])")


def text_names(path, names):
    cells = Cells("text")
    cells.used.update(name_pattern(names).findall(read_text(path)))
    return cells


def read_view(path, names=()):
    kind = view_kind(path)
    if kind == "gds":
        return gds_cells(path)
    if kind == "lef":
        return lef_cells(path)
    if kind == "liberty":
        return liberty_cells(path)
    if kind == "verilog":
        return verilog_cells(path)
    if kind == "spef":
        return spef_cells(path)
    cells = text_names(path, names) if names else Cells(kind)
    cells.kind = kind
    return cells
