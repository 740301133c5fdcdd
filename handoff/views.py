"""Readers of a level's three pin lists: the LEF abstract's macro, the Liberty cell and the Verilog
module, as handoff/liberty_supplies.py and handoff/pin_check.py compare and rewrite them.

Each reader gives the pins in one form: a signal port as (direction, width, lowest bit, highest
bit), a scalar with width 1 and no bits; a supply by its kind (LEF USE POWER or GROUND, Liberty
pg_type). Directions are lower case: input, output, inout.
"""
import gzip
import re


class ViewError(Exception):
    """A view that cannot be read as its format says; the message names the file and the place."""


BIT = re.compile(r"^(.*)\[(-?\d+)\]$")


# ---------------------------------------------------------------------------------------------- LEF

def lef_pins(path, cell):
    """{name: {"direction": ..., "use": ...}} of MACRO CELL's PIN blocks, names bit by bit as
    written (bus bits as name[i]). USE is upper case; a pin without USE is SIGNAL (LEF 5.8, PIN)."""
    pins = {}
    macro = False
    pin = None
    found = False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if not macro:
                if words[0] == "MACRO" and len(words) > 1 and words[1] == cell:
                    macro = found = True
                continue
            if pin is None:
                if words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL", "line": number}
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and len(words) > 1:
                pins[pin]["direction"] = words[1].rstrip(";").lower()
            elif words[0] == "USE" and len(words) > 1:
                pins[pin]["use"] = words[1].rstrip(";").upper()
    if not found:
        raise ViewError(f"{path}: no MACRO {cell}")
    return pins


def lef_supplies(path, cell):
    """{name: "POWER" | "GROUND"} of MACRO CELL's pins with USE POWER or USE GROUND."""
    return {name: pin["use"] for name, pin in lef_pins(path, cell).items() if pin["use"] in ("POWER", "GROUND")}


def lef_ports(path, cell):
    """(signal ports, supplies) of MACRO CELL. Bus bits are gathered into one port; a bus whose
    bits do not run without a gap, or whose bits differ in direction, is an error."""
    pins = lef_pins(path, cell)
    supplies = {n: p["use"] for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    bits = {}
    ports = {}
    for name, pin in pins.items():
        if name in supplies:
            continue
        m = BIT.match(name)
        if m:
            bits.setdefault(m.group(1), []).append((int(m.group(2)), pin["direction"], pin["line"]))
        else:
            ports[name] = (pin["direction"], 1, None, None)
    for base, members in bits.items():
        indices = sorted(i for i, _, _ in members)
        directions = {d for _, d, _ in members}
        if len(directions) != 1:
            raise ViewError(f"{path}: the bits of {base} have the directions {sorted(map(str, directions))}")
        if indices != list(range(indices[0], indices[-1] + 1)):
            raise ViewError(f"{path}: the bits of {base} run {indices[0]} to {indices[-1]} with gaps "
                            f"({len(indices)} bits)")
        if base in ports:
            raise ViewError(f"{path}: {base} is both a pin and a bus")
        ports[base] = (directions.pop(), len(indices), indices[0], indices[-1])
    return ports, supplies


# ------------------------------------------------------------------------------------------ Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\r?\n|[{}();:,]|[^\s{}();:,"\\]+|[ \t\f\v]+|\\',
                   re.S)


class Group:
    """One Liberty group: kind (pin, bus, cell ...), its arguments, its simple attributes (last one
    wins), its complex attributes, its groups, and where it stands in the text (start of its name,
    end after its closing brace)."""

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.complex = []
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_liberty(text, path="liberty"):
    """The library group of TEXT as a Group tree. Comments and line continuations are skipped; a
    simple attribute ends at its semicolon or at the end of its line, since write_timing_model
    writes `area : A` without one."""
    tokens = []
    line = 1
    for m in TOKEN.finditer(text):
        word = m.group()
        if word[0] in " \t\f\v" or word.startswith("/*") or word.startswith("\\"):
            line += word.count("\n")
            continue
        if word[0] in "\r\n":
            tokens.append(("\n", m.start(), line))
            line += 1
            continue
        tokens.append((word, m.start(), line))
        line += word.count("\n")
    n = len(tokens)
    i = 0

    def fail(message, at):
        where = tokens[at][2] if at < n else line
        raise ViewError(f"{path}:{where}: {message}")

    def skip_newlines(j):
        while j < n and tokens[j][0] == "\n":
            j += 1
        return j

    def body(group, j):
        while True:
            j = skip_newlines(j)
            if j >= n:
                fail(f"group {group.kind} ({group.name}) has no closing brace", j)
            word, at, _ = tokens[j]
            if word == "}":
                group.end = at + 1
                return j + 1
            if word in "{}();:,":
                fail(f"'{word}' where a name was due", j)
            j = skip_newlines(j + 1)
            if j >= n:
                fail(f"{word} ends the file", j)
            if tokens[j][0] == ":":
                j += 1
                value = []
                while j < n and tokens[j][0] not in (";", "\n", "}"):
                    value.append(unquote(tokens[j][0]))
                    j += 1
                if j < n and tokens[j][0] == ";":
                    j += 1
                group.attrs[word] = " ".join(value)
            elif tokens[j][0] == "(":
                j += 1
                args = []
                while j < n and tokens[j][0] != ")":
                    if tokens[j][0] not in (",", "\n"):
                        args.append(unquote(tokens[j][0]))
                    j += 1
                if j >= n:
                    fail(f"{word} ( has no closing parenthesis", j)
                j = skip_newlines(j + 1)
                if j < n and tokens[j][0] == "{":
                    child = Group(word, args, at)
                    group.groups.append(child)
                    j = body(child, j + 1)
                else:
                    group.complex.append((word, args))
                    if j < n and tokens[j][0] == ";":
                        j += 1
            else:
                fail(f"{word} is followed by '{tokens[j][0]}', not ':' or '('", j)

    i = skip_newlines(0)
    if i >= n or tokens[i][0] != "library":
        fail("no library group at the start", i)
    j = skip_newlines(i + 1)
    if j >= n or tokens[j][0] != "(":
        fail("library without its name", j)
    args = []
    j += 1
    while j < n and tokens[j][0] != ")":
        if tokens[j][0] not in (",", "\n"):
            args.append(unquote(tokens[j][0]))
        j += 1
    j = skip_newlines(j + 1)
    if j >= n or tokens[j][0] != "{":
        fail("library group without its brace", j)
    library = Group("library", args, tokens[i][1])
    body(library, j + 1)
    return library


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def liberty_cell(library, cell, path="liberty"):
    cells = [g for g in library.find("cell") if g.name == cell]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cell groups named {cell} "
                        f"(cells: {[g.name for g in library.find('cell')][:5]})")
    return cells[0]


def liberty_ports(library, cell, path="liberty"):
    """(signal ports, pg_pins, pins that are neither) of CELL. pg_pins map name to pg_type; a bus
    takes its width and bits from its bus_type's type group (cell or library level), which the
    bits written inside it must fill."""
    group = liberty_cell(library, cell, path)
    types = {t.name: t for t in library.find("type") + group.find("type")}
    ports = {}
    pg = {}
    for pin in group.groups:
        if pin.kind == "pin":
            ports[pin.name] = (pin.attrs.get("direction", "").lower() or None, 1, None, None)
        elif pin.kind == "bus":
            kind = types.get(pin.attrs.get("bus_type", ""))
            if kind is None:
                raise ViewError(f"{path}: bus {pin.name} has bus_type {pin.attrs.get('bus_type')!r}, which no type "
                                "group defines")
            first, last = int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])
            width = int(kind.attrs.get("bit_width", abs(first - last) + 1))
            if width != abs(first - last) + 1:
                raise ViewError(f"{path}: type {kind.name} has bit_width {width} for bits {first} to {last}")
            directions = {pin.attrs.get("direction", "").lower()} - {""}
            written = set()
            for bit in pin.find("pin"):
                m = BIT.match(bit.name)
                if not m or m.group(1) != pin.name:
                    raise ViewError(f"{path}: bus {pin.name} holds pin {bit.name}")
                written.add(int(m.group(2)))
                if "direction" in bit.attrs:
                    directions.add(bit.attrs["direction"].lower())
            lo, hi = min(first, last), max(first, last)
            if written and written != set(range(lo, hi + 1)):
                raise ViewError(f"{path}: bus {pin.name} of bits {first} to {last} holds {len(written)} bit pins")
            if len(directions) > 1:
                raise ViewError(f"{path}: bus {pin.name} and its bits have the directions {sorted(directions)}")
            ports[pin.name] = (directions.pop() if directions else None, width, lo, hi)
        elif pin.kind == "pg_pin":
            pg[pin.name] = pin.attrs.get("pg_type")
        elif pin.kind == "bundle":
            raise ViewError(f"{path}: cell {cell} has a bundle ({pin.name}), which this check does not read")
    return ports, pg


# ------------------------------------------------------------------------------------------ Verilog

DECLARATION = re.compile(r"^(input|output|inout)\b\s*(?:wire\b|reg\b|tri\b)?\s*(?:signed\b)?\s*"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


def verilog_ports(path, cell):
    """{name: (direction, width, lowest bit, highest bit)} of module CELL, from its header and its
    port declarations (the non-ANSI form that OpenROAD's write_verilog gives, or the ANSI form).
    A header port without a declaration, or a declaration of no header port, is an error."""
    with open(path) as f:
        text = f.read()
    m = re.search(rf"\bmodule\s+\\?{re.escape(cell)}\s*(#\s*\(.*?\)\s*)?\(", text, re.S)
    if not m:
        raise ViewError(f"{path}: no module {cell}")
    end = text.find("endmodule", m.end())
    if end < 0:
        raise ViewError(f"{path}: module {cell} has no endmodule")
    module = re.sub(r"/\*.*?\*/", " ", text[m.end():end], flags=re.S)
    module = re.sub(r"//[^\n]*", " ", module)
    close = module.find(")")
    header = module[:close]
    statements = module[close + 1:].split(";")

    def names(words):
        return [w.strip().split()[0].rstrip() for w in words.split(",") if w.strip()]

    ports = {}
    order = []
    direction = None
    bits = (1, None, None)
    for item in header.split(","):
        item = item.strip()
        if not item:
            continue
        d = DECLARATION.match(item)
        if d:
            direction = d.group(1)
            if d.group(2) is not None:
                a, b = int(d.group(2)), int(d.group(3))
                bits = (abs(a - b) + 1, min(a, b), max(a, b))
            else:
                bits = (1, None, None)
            item = d.group(4).strip()
            order.append(item)
            ports[item] = (direction, *bits)
        elif direction is not None:
            order.append(item)
            ports[item] = (direction, *bits)
        else:
            order.append(item.split()[0])
    for statement in statements:
        d = DECLARATION.match(statement.strip())
        if not d:
            continue
        if d.group(2) is not None:
            a, b = int(d.group(2)), int(d.group(3))
            width = (abs(a - b) + 1, min(a, b), max(a, b))
        else:
            width = (1, None, None)
        for name in names(d.group(4)):
            if name not in order:
                raise ViewError(f"{path}: module {cell} declares {d.group(1)} {name}, which its header does not list")
            ports[name] = (d.group(1), *width)
    missing = [name for name in order if name not in ports]
    if missing:
        raise ViewError(f"{path}: module {cell} lists {missing[:5]} in its header without a direction")
    return ports
