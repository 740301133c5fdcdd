#!/usr/bin/env python3
"""Find and prove revision A's synthesis nets that eco/rev_b.tcl feeds into the revision B patch.

usage: python3 eco/rev_b_find_nets.py [--rtl DIR] [--work DIR] [--seed N] SYNTH_NETLIST

SYNTH_NETLIST is revision A's synthesized partition (the flow's 1_synth.v, one module per instance).
--rtl is the RTL that the netlist was synthesized from (rtl by default); --work takes the proofs'
Verilog and Yosys logs (build/rev_b_find_nets by default).

Each port of the patch has a reference definition, a Verilog expression over the signals of the RTL
module it lies in (REFERENCES below). The script
  1. simulates the netlist module with random values on its input ports and register outputs, and
     the RTL module, cut at its registers and mapped by Yosys, with the same values;
  2. takes the nets whose signature equals the reference's as candidates, and names each after the
     synthesis buffers are removed (the flow's repair does so: a buffer tree becomes one net, named
     after its net highest in the hierarchy, and nearest the driver among those);
  3. proves the one candidate left with Yosys's SAT solver on the RTL module, its registers cut,
     against the candidate's cone of netlist cells.
It prints the table of eco/rev_b.tcl and exits non-zero, naming the port, when a port has no proven
match or several, when a netlist line is not understood, when a file is missing, or when a proof
does not end with a proof.
"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
# LVT at the slow corner, as the partition's logic; the function of a cell is the same at every corner
LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]
# a block's chance of a one is 2^-n for n > 0 and 1 - 2^n for n < 0: the patterns of plain random
# values hold a 16-bit compare against a constant true about once in 65536
CHANCES = [1, 2, -2, 3, -3, 4, -4, 6, -6, 1]
SIMULATION_BITS = 4096
MAX_CANDIDATES = 16  # nets that agree with a reference on every pattern and are then each proven  # random patterns; two distinct functions of the cones here agree on all by chance with odds 2^-4096

# the instance of each RTL module in d2d_chan
INSTANCES = {
    "d2d_retry": "u_retry",
    "d2d_link_ctrl": "u_link_ctrl",
    "d2d_ring_seg": "u_ring_seg",
}
# RTL files that each module reads: its own and its submodules', which are cut at their outputs
RTL_FILES = {
    "d2d_retry": ["d2d_retry.v"],
    "d2d_link_ctrl": ["d2d_link_ctrl.v"],
    "d2d_ring_seg": ["d2d_ring_seg.v", "d2d_sync.v"],
}
# auxiliary wires for the references, declared at the end of the RTL module
HELPERS = {
    "d2d_retry": ["wire [6:0] rev_b_next_less_one = next_q - 7'd1;"],
    "d2d_link_ctrl": [],
    "d2d_ring_seg": [],
}

# (port of eco/rev_b_patch.v, RTL module, reference expression), in the order of eco/rev_b.tcl's table
REFERENCES = [
    ("next_less_one_3_n", "d2d_retry", "~rev_b_next_less_one[3]"),
    ("next_less_one_6_n", "d2d_retry", "~rev_b_next_less_one[6]"),
    ("ack_to_next", "d2d_retry", "ack_to_next"),
    ("ack_valid_n", "d2d_retry", "~ack_valid"),
    ("rewind_n", "d2d_retry", "~rewind"),
    ("restart_nak_n", "d2d_retry", "~(run & nak_valid)"),
    # the registers' synchronous clear; accept_hold's replay and window terms follow it in the table
    ("clear_n", "d2d_retry", "~(rst | seq_clear)"),
    ("run", "d2d_link_ctrl", "run"),
    ("seq_clear", "d2d_link_ctrl", "seq_clear"),
    # the ring side's idle state with a request queued; head_in_ring rules out head_in_link
    ("serve_pending", "d2d_ring_seg", "serve_q == SERVE_IDLE & queue_count_q != 2'd0"),
    ("head_in_ring_n", "d2d_ring_seg", "~head_in_ring"),
]
# revision A's accept_hold: replay_d, or at least 62 flits outstanding (window_high)
ACCEPT_REPLAY = ("d2d_retry", "replay_d")
ACCEPT_WINDOW = ("d2d_retry", "outstanding >= 7'd62")
# the reset synchronizers' second registers, which eco/rev_b.tcl takes by name
RESETS = [("rst_ring", "u_reset_ring"), ("rst_link", "u_reset_link")]


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# liberty: each cell's output functions, and which cells are registers

def read_libraries():
    cells = {}
    for name in LIBRARIES:
        path = os.path.join(LIBRARY_DIR, name)
        if not os.path.exists(path):
            raise Failure(f"library {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            info = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch)\s*\(", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                end = body.find("\n    }", pin.end())
                pin_body = body[pin.end():end if end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    info["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction:
                    info["inputs"].append(pin.group(1))
            cells[cell] = info
    return cells


def compile_function(function):
    """A liberty function as a Python expression over the pins, with ~ on a full-width mask."""
    tokens = re.findall(r"\w+|[!()*&+|^']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"liberty function {function} is not understood")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"p['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise Failure(f"liberty function {function} is not understood")
    return compile(expression, function, "eval")


# ---------------------------------------------------------------------------------------------
# the synthesized netlist: every module's ports, wires and instances

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENT}(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def connection_bits(text, widths, path, number):
    """A connection's bits, most significant first: a net, a bit or part of a bus, a constant, or a
    concatenation of those."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for item in re.findall(rf"{IDENT}(?:\s*\[[\d:]+\])?|\d+'[hbd][0-9a-fA-FxXzZ]+", text[1:-1]):
            bits += connection_bits(item, widths, path, number)
        return bits
    constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
        return [str((value >> bit) & 1) for bit in reversed(range(width))]
    select = re.fullmatch(rf"({IDENT})\s*\[(\d+)(?::(\d+))?\]", text)
    if select:
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        if name not in widths:
            # a bit of an undeclared name is an escaped identifier such as \prbs_error[0]
            return [clean(text)]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(IDENT, text):
        name = clean(text)
        if name in widths:
            return list(reversed(widths[name]))
        return [name]
    raise Failure(f"{path}:{number}: netlist connection {text} not understood")


def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"netlist {path} is missing")
    modules = {}
    module = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = re.sub(r"\(\*.*?\*\)", "", line).strip()
            if text.startswith("/*") and text.endswith("*/"):
                continue
            if not text and not statement:
                continue
            statement = f"{statement} {text}".strip()
            if module is None:
                if not statement.startswith("module "):
                    raise Failure(f"{path}:{number}: netlist line not understood: {line.strip()}")
                if not statement.endswith(";"):
                    continue
                header = re.match(rf"module\s+({IDENT})\s*\((.*)\)\s*;$", statement)
                if not header:
                    raise Failure(f"{path}:{number}: netlist line not understood: {line.strip()}")
                module = {"name": clean(header.group(1)), "ports": {}, "widths": {}, "cells": []}
                statement = ""
                continue
            if statement == "endmodule":
                modules[module["name"]] = module
                module = None
                statement = ""
                continue
            if not statement.endswith(";"):
                continue
            declaration = re.match(rf"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*({IDENT})\s*;$", statement)
            instance = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*;$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                module["widths"][name] = bits
                if kind != "wire":
                    module["ports"][name] = kind
            elif instance and not instance.group(1).startswith(("assign", "input", "output", "wire")):
                pins = {}
                rest = instance.group(3).strip()
                pattern = r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)"
                for connection in re.finditer(pattern, rest):
                    if connection.group(2):
                        pins[connection.group(1)] = connection_bits(connection.group(2), module["widths"], path, number)
                if re.sub(pattern, "", rest).strip():
                    raise Failure(f"{path}:{number}: netlist connection not understood: {line.strip()}")
                single = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
                module["cells"].append({"type": clean(instance.group(1)), "name": clean(instance.group(2)),
                                        "pins": single, "bits": pins})
            else:
                raise Failure(f"{path}:{number}: netlist line not understood: {line.strip()}")
            statement = ""
    if module is not None or statement:
        raise Failure(f"{path}: netlist ends inside module {module['name'] if module else ''}")
    return modules


def module_of(modules, rtl_module, instance):
    for name in modules:
        if name == rtl_module or name.endswith(f"$d2d_chan.{instance}"):
            if name.split("$")[0] == rtl_module:
                return modules[name]
    raise Failure(f"netlist has no module {rtl_module} for instance {instance}")


class Netlist:
    """One module of the netlist: drivers, loads, registers and the names of its nets in the database."""

    def __init__(self, modules, module, path, cells):
        self.module = module
        self.path = path  # instance path in d2d_chan, e.g. u_retry
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}  # register output bit (RTL alias name) -> (cell, output pin, net)
        self.boundary = {}  # net -> variable name (input port bit, register output, submodule output)
        for port, kind in module["ports"].items():
            if kind == "input":
                for bit in module["widths"][port]:
                    self.boundary[bit] = ("port", bit)
        for cell in module["cells"]:
            info = cells.get(cell["type"])
            if info is None:
                sub = modules.get(cell["type"])
                if sub is None:
                    raise Failure(f"cell type {cell['type']} of {path}/{cell['name']} is neither a library cell nor a module")
                for pin, bits in cell["bits"].items():
                    for index, net in enumerate(reversed(bits)):
                        label = f"{cell['name']}.{pin}[{index}]" if len(bits) > 1 else f"{cell['name']}.{pin}"
                        if sub["ports"].get(pin) == "output":
                            self.driver[net] = (cell, pin)
                            self.boundary[net] = ("submodule", label)
                        else:
                            self.loads.setdefault(net, []).append((cell, pin))
                continue
            if set(cell["bits"]) != set(cell["pins"]):
                raise Failure(f"cell {path}/{cell['name']} has a pin connected to more than one bit")
            for pin, net in cell["pins"].items():
                if pin in info["outputs"]:
                    if net in self.driver:
                        raise Failure(f"net {path}/{net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
            if info["sequential"]:
                register = cell["name"].split("$")[0]
                for pin, net in cell["pins"].items():
                    if pin in info["outputs"]:
                        self.registers[register] = (cell, pin, net)
                        self.boundary[net] = ("register", register, pin)
        self.parent_name = {}

    def is_buffer(self, cell):
        return cell is not None and re.match(r"BUF", cell["type"]) is not None

    def database_name(self, net, top_names):
        """The net's name in the flat database: a port net takes the name of the net outside."""
        return top_names.get((self.path, net), f"{self.path}/{net}")

    def buffer_root(self, net):
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            net = self.driver[net][0]["pins"]["A"]
        return net

    def survivor(self, root, top_names):
        """The buffer tree of root as one net: the name highest in the hierarchy, nearest the driver."""
        best = None
        frontier = [(root, 0)]
        seen = set()
        ties = []
        while frontier:
            net, depth = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            name = self.database_name(net, top_names)
            key = (name.count("/"), depth)
            if best is None or key < best[0]:
                best = (key, name)
                ties = [name]
            elif key == best[0]:
                ties.append(name)
            for cell, pin in self.loads.get(net, []):
                if self.is_buffer(cell) and pin == "A":
                    frontier.append((cell["pins"]["Y"], depth + 1))
        if len(ties) > 1:
            raise Failure(f"buffer tree of {self.path}/{root} has nets {', '.join(ties)} at one level and depth")
        return best[1]

    def driver_name(self, root):
        if root in self.driver:
            return f"{self.path}/{self.driver[root][0]['name']}"
        raise Failure(f"net {self.path}/{root} has no driver")

    def simulate(self, values):
        """Every net's value; values holds the boundary variables."""
        result = {}
        for net, variable in self.boundary.items():
            if variable[0] == "register":
                q = values.get(variable[1])
                if q is None:
                    continue
                result[net] = q ^ MASK if variable[2].startswith("QN") else q
            elif variable[1] in values:
                result[net] = values[variable[1]]
        order = self.topological()
        for cell in order:
            info = self.cells[cell["type"]]
            pins = {}
            known = True
            for pin in info["inputs"]:
                net = cell["pins"].get(pin)
                if net is None or net not in result:
                    known = False
                    break
                pins[pin] = result[net]
            if not known:
                continue
            for pin, function in info["outputs"].items():
                net = cell["pins"].get(pin)
                if net is None or function is None:
                    continue
                code = FUNCTIONS.setdefault(function, compile_function(function))
                result[net] = eval(code, {"MASK": MASK}, {"p": pins})
        return result

    def topological(self):
        if hasattr(self, "_order"):
            return self._order
        combinational = [c for c in self.module["cells"] if c["type"] in self.cells and not self.cells[c["type"]]["sequential"]]
        waiting = {}
        ready = []
        count = {}
        for cell in combinational:
            inputs = [cell["pins"][p] for p in self.cells[cell["type"]]["inputs"] if p in cell["pins"]]
            pending = [n for n in inputs if n in self.driver and n not in self.boundary]
            count[id(cell)] = len(pending)
            for net in pending:
                waiting.setdefault(net, []).append(cell)
            if not pending:
                ready.append(cell)
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for pin in self.cells[cell["type"]]["outputs"]:
                net = cell["pins"].get(pin)
                for other in waiting.get(net, []):
                    count[id(other)] -= 1
                    if count[id(other)] == 0:
                        ready.append(other)
        if len(order) != len(combinational):
            raise Failure(f"module of {self.path} has a combinational loop")
        self._order = order
        return order

    def cone(self, nets):
        """Cells of the cones of nets, back to the module's inputs, registers and submodules."""
        cells = {}
        inputs = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.boundary:
                inputs.add(net)
                continue
            if net not in self.driver:
                raise Failure(f"net {self.path}/{net} in a cone has no driver")
            cell = self.driver[net][0]
            cells[cell["name"]] = cell
            for pin in self.cells[cell["type"]]["inputs"]:
                if pin in cell["pins"]:
                    stack.append(cell["pins"][pin])
        return list(cells.values()), inputs


FUNCTIONS = {}
MASK = (1 << SIMULATION_BITS) - 1


def top_names(modules):
    """(instance path, port net inside) -> the flat database name, from d2d_chan's connections."""
    names = {}

    def walk(module, path, outside):
        for cell in module["cells"]:
            sub = modules.get(cell["type"])
            if sub is None:
                continue
            child = f"{path}/{cell['name']}" if path else cell["name"]
            inner = {}
            for pin, bits in cell["bits"].items():
                inside = sub["widths"].get(pin)
                if inside is None or len(inside) != len(bits):
                    raise Failure(f"port {pin} of {child} does not match its connection")
                for inside_bit, outside_bit in zip(inside, reversed(bits)):
                    if outside_bit in ("0", "1"):
                        continue
                    inner[inside_bit] = outside.get(outside_bit, f"{path}/{outside_bit}" if path else outside_bit)
            for net, name in inner.items():
                names[(child, net)] = name
            walk(sub, child, inner)

    walk(modules["d2d_chan"], "", {})
    return names


# ---------------------------------------------------------------------------------------------
# the RTL: references and proofs through Yosys

def rtl_text(rtl_dir, module, extra):
    path = os.path.join(rtl_dir, RTL_FILES[module][0])
    if not os.path.exists(path):
        raise Failure(f"RTL file {path} is missing")
    with open(path) as handle:
        text = handle.read()
    position = text.rfind("endmodule")
    if position < 0:
        raise Failure(f"{path} has no endmodule")
    lines = HELPERS[module] + extra
    return text[:position] + "\n".join(lines) + "\n" + text[position:]


def yosys_prepare(module, rtl_dir, source):
    """Yosys commands: the RTL as the flow's synthesis reads it, its FSMs recoded and its equal
    registers merged as there, then every register cut so that its output is a free variable."""
    commands = [f"read_verilog -sv {source}"]
    for other in RTL_FILES[module][1:]:
        path = os.path.join(rtl_dir, other)
        if not os.path.exists(path):
            raise Failure(f"RTL file {path} is missing")
        commands.append(f"read_verilog -sv -lib {path}")
    submodules = [os.path.splitext(other)[0] for other in RTL_FILES[module][1:]]
    commands += [
        # the coarse part of the flow's synthesis (ORFS scripts/synth.tcl, synth -run :fine), whose
        # FSM recoding and merges of equal registers give the netlist's register names
        f"synth -top {module} -run :fine",
        "memory_map",
        "opt",
        "select -assert-none t:$mem* t:$dlatch*",
        "delete t:$*dff* t:$*ff* t:$_*DFF*",
    ] + [f"delete t:{name}" for name in submodules] + [
        "opt_clean",
    ]
    return commands


def run_yosys(commands, log, what):
    script = log[:-4] + ".ys"
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    return result.returncode


def reference_signatures(module, rtl_dir, work, references, values, rng):
    """Each reference's value on the random patterns, from the RTL mapped to simple gates."""
    extra = [f"(* keep *) wire rev_b_ref_{i} = {expression};" for i, expression in enumerate(references)]
    source = os.path.join(work, f"{module}_reference.v")
    with open(source, "w") as handle:
        handle.write(rtl_text(rtl_dir, module, extra))
    json_path = os.path.join(work, f"{module}_reference.json")
    prepared = os.path.join(work, f"{module}_prepared.v")
    commands = yosys_prepare(module, rtl_dir, source) + [
        "flatten", "techmap", "opt_expr", "opt_clean", f"write_json {json_path}", f"write_verilog -noattr {prepared}"]
    log = os.path.join(work, f"{module}_reference.log")
    if run_yosys(commands, log, module) != 0:
        raise Failure(f"Yosys could not map the RTL of {module} (see {log})")
    with open(json_path) as handle:
        design = json.load(handle)["modules"][module]
    # free bits: undriven after the registers were cut, or input ports
    driven = set()
    for cell in design["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                driven.update(b for b in bits if isinstance(b, int))
    names = {}
    for name, net in design["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = f"{name}[{index + net.get('offset', 0)}]" if len(bits) > 1 else name
                names.setdefault(bit, []).append(label)
    value = {}
    shared = 0
    for bit, labels in names.items():
        if bit in driven:
            continue
        for label in labels:
            if label in values:
                value[bit] = values[label]
                shared += 1
                break
        else:
            value[bit] = rng.getrandbits(SIMULATION_BITS)

    def get(bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        if isinstance(bit, str):
            raise Failure(f"reference of {module} has an undefined bit")
        if bit not in value:
            value[bit] = rng.getrandbits(SIMULATION_BITS)
        return value[bit]

    gates = {
        "$_BUF_": lambda a: a["A"], "$_NOT_": lambda a: MASK ^ a["A"],
        "$_AND_": lambda a: a["A"] & a["B"], "$_NAND_": lambda a: MASK ^ (a["A"] & a["B"]),
        "$_OR_": lambda a: a["A"] | a["B"], "$_NOR_": lambda a: MASK ^ (a["A"] | a["B"]),
        "$_XOR_": lambda a: a["A"] ^ a["B"], "$_XNOR_": lambda a: MASK ^ a["A"] ^ a["B"],
        "$_ANDNOT_": lambda a: a["A"] & (MASK ^ a["B"]), "$_ORNOT_": lambda a: a["A"] | (MASK ^ a["B"]),
        "$_MUX_": lambda a: (a["A"] & (MASK ^ a["S"])) | (a["B"] & a["S"]),
        "$_NMUX_": lambda a: MASK ^ ((a["A"] & (MASK ^ a["S"])) | (a["B"] & a["S"])),
    }
    pending = []
    for cell_name, cell in design["cells"].items():
        if not cell["type"].startswith("$"):
            # a submodule, cut at its outputs as in the netlist
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        label = f"{cell_name}.{pin}[{index}]" if len(bits) > 1 else f"{cell_name}.{pin}"
                        if isinstance(bit, int):
                            value[bit] = values[label] if label in values else rng.getrandbits(SIMULATION_BITS)
            continue
        pending.append(cell)
    for cell in pending:
        if cell["type"] not in gates:
            raise Failure(f"reference of {module} has a cell {cell['type']} that this script does not simulate")
    # cells in order of their inputs
    producer = {}
    for cell in pending:
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                producer[bits[0]] = cell
    done = set()

    def evaluate(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if not isinstance(top, int) or top in value:
                stack.pop()
                continue
            cell = producer.get(top)
            if cell is None:
                value[top] = rng.getrandbits(SIMULATION_BITS)
                stack.pop()
                continue
            inputs = [b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"]
            missing = [b for b in inputs if isinstance(b, int) and b not in value]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: get(b[0]) for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
            value[top] = gates[cell["type"]](arguments)
            stack.pop()
        return get(bit)

    signatures = []
    for i in range(len(references)):
        bits = design["netnames"][f"rev_b_ref_{i}"]["bits"]
        signatures.append(evaluate(bits[0]))
    return signatures, shared


def rtl_connection(rtl_dir, module, label, port):
    """The RTL expression connected to a submodule's output, such as u_ack_sync.q."""
    match = re.fullmatch(r"(\w+)\.(\w+)(?:\[(\d+)\])?", label)
    with open(os.path.join(rtl_dir, RTL_FILES[module][0])) as handle:
        text = handle.read()
    instance = re.search(rf"\b{match.group(1)}\s*\((.*?)\);", text, re.S) if match else None
    connection = re.search(rf"\.{match.group(2)}\s*\(([^()]*)\)", instance.group(1)) if instance else None
    if connection is None:
        raise Failure(f"{port}: cone reaches submodule output {label}, which this script does not find in the RTL")
    expression = connection.group(1).strip()
    return f"{expression}[{match.group(3)}]" if match.group(3) else expression


def prove(module, rtl_dir, work, netlist, port, roots, reference, combine):
    """Yosys SAT: the netlist cone of roots, combined by combine, equals the reference expression on the
    RTL module with its registers cut. Returns the log's path; raises unless the log ends with a proof."""
    cells, inputs = netlist.cone(roots)
    lines = []
    wire = lambda net: "rev_b_net_" + re.sub(r"\W", "_", net)
    declared = set()
    for net in list(inputs) + [n for c in cells for n in c["pins"].values()]:
        if net not in declared:
            declared.add(net)
            lines.append(f"wire {wire(net)};")
    for net in sorted(inputs):
        variable = netlist.boundary[net]
        if variable[0] == "port":
            lines.append(f"assign {wire(net)} = {variable[1]};")
        elif variable[0] == "register":
            q = variable[1]
            source = f"~{q}" if variable[2].startswith("QN") else q
            lines.append(f"assign {wire(net)} = {source};")
        else:
            lines.append(f"assign {wire(net)} = {rtl_connection(rtl_dir, module, variable[1], port)};")
    for cell in cells:
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in cell["pins"].items())
        instance = "rev_b_cell_" + re.sub(r"\W", "_", cell["name"])
        lines.append(f"{cell['type']} {instance} ({connections});")
    value = combine([wire(r) for r in roots])
    lines.append(f"(* keep *) wire rev_b_ok = ({value}) == (rev_b_ref_{reference});")
    tag = re.sub(r"\W", "_", port)
    source = os.path.join(work, f"prove_{tag}.v")
    # the cone goes into the RTL module as Yosys prepared it for the signatures, registers cut and
    # FSMs recoded, so that the netlist's register names are its wires
    with open(os.path.join(work, f"{module}_prepared.v")) as handle:
        text = handle.read()
    position = text.rfind("endmodule")
    with open(source, "w") as handle:
        handle.write(text[:position] + "\n".join(lines) + "\n" + text[position:])
    commands = [f"read_liberty -ignore_miss_func {os.path.join(LIBRARY_DIR, name)}" for name in LIBRARIES[:-1]]
    commands += [f"read_verilog {source}", f"hierarchy -top {module}", "flatten", "techmap", "opt_clean",
                 "sat -prove rev_b_ok 1 -verify"]
    log = os.path.join(work, f"prove_{tag}.log")
    code = run_yosys(commands, log, port)
    with open(log) as handle:
        text = handle.read()
    if code != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        raise Failure(f"{port}: the SAT proof of {', '.join(roots)} in {netlist.path} did not end with a proof (see {log})")
    return log


# ---------------------------------------------------------------------------------------------

def stimulus(variables, rng):
    """Random values for the boundary variables, in blocks of 64 patterns. A block sets each bit with
    one chance among CHANCES, so that wide compares such as an address against a constant or a
    timer against a limit come true; in every other block the bits of one index agree across all
    buses (with a few flips), so that compares of two buses come true."""
    words = SIMULATION_BITS // 64
    groups = {}
    for variable in variables:
        match = re.fullmatch(r"(.*)\[(\d+)\]", variable)
        groups[variable] = int(match.group(2)) if match else None
    values = {variable: 0 for variable in variables}
    for word in range(words):
        depth = CHANCES[word % len(CHANCES)]
        aligned = word % 2 == 1
        templates = {}

        def draw():
            bits = rng.getrandbits(64)
            for _ in range(abs(depth) - 1):
                bits = bits & rng.getrandbits(64) if depth > 0 else bits | rng.getrandbits(64)
            return bits

        for variable in variables:
            index = groups[variable]
            if aligned and index is not None:
                if index not in templates:
                    templates[index] = draw()
                flips = rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)
                bits = templates[index] ^ flips
            else:
                bits = draw()
            values[variable] |= bits << (64 * word)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/rev_b_find_nets")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    rng = random.Random(arguments.seed)

    cells = read_libraries()
    modules = read_netlist(arguments.netlist)
    if "d2d_chan" not in modules:
        raise Failure(f"{arguments.netlist} has no module d2d_chan")
    names = top_names(modules)
    failures = []
    notes = []
    proofs = []

    by_module = {}
    for port, module, expression in REFERENCES:
        by_module.setdefault(module, []).append((port, expression))
    by_module.setdefault(ACCEPT_REPLAY[0], [])
    found = {}
    accept = None
    for module, entries in by_module.items():
        instance = INSTANCES[module]
        netlist = Netlist(modules, module_of(modules, module, instance), instance, cells)
        variables = sorted({v[1] for v in netlist.boundary.values() if v[0] in ("port", "submodule")}
                           | set(netlist.registers))
        values = stimulus(variables, rng)
        expressions = [e for _, e in entries]
        if module == ACCEPT_REPLAY[0]:
            expressions += [ACCEPT_REPLAY[1], ACCEPT_WINDOW[1], f"{ACCEPT_REPLAY[1]} | {ACCEPT_WINDOW[1]}"]
        references, shared = reference_signatures(module, arguments.rtl, arguments.work, expressions, values, rng)
        simulated = netlist.simulate(values)
        by_signature = {}
        for net, signature in simulated.items():
            by_signature.setdefault(signature, []).append(net)
        for index, ((port, expression), signature) in enumerate(zip(entries, references)):
            if signature in (0, MASK):
                failures.append(f"{port}: its reference {expression} is constant on the random patterns")
                continue
            candidates = by_signature.get(signature, [])
            roots = sorted({netlist.buffer_root(net) for net in candidates})
            if not roots:
                complement = sorted({netlist.buffer_root(n) for n in by_signature.get(signature ^ MASK, [])})
                hint = (f"; only its complement is computed, by {', '.join(instance + '/' + n for n in complement[:4])}"
                        if complement else "")
                failures.append(f"{port}: no net of {instance} matches its reference {expression}{hint}")
                continue
            # each candidate is proven; a net that only agreed on the patterns drops out here
            proven = []
            errors = []
            for root in roots[:MAX_CANDIDATES]:
                tag = port if len(roots) == 1 else f"{port}_{root}"
                try:
                    proofs.append(prove(module, arguments.rtl, arguments.work, netlist, tag, [root], index,
                                        lambda wires: wires[0]))
                    proven.append(root)
                except Failure as failure:
                    errors.append(str(failure))
            if len(roots) > MAX_CANDIDATES:
                failures.append(f"{port}: {len(roots)} nets of {instance} match its reference {expression}, "
                                f"more than the {MAX_CANDIDATES} that are proven")
            elif not proven:
                failures.extend(errors)
            elif len(proven) > 1:
                failures.append(f"{port}: several nets of {instance} are proven equal to its reference {expression}: "
                                + ", ".join(f"{instance}/{r}" for r in proven))
            else:
                try:
                    found[port] = (netlist.survivor(proven[0], names), netlist.driver_name(proven[0]))
                    if len(roots) > 1:
                        notes.append(f"{port}: {len(roots)} nets matched on the patterns, one proven")
                except Failure as failure:
                    failures.append(str(failure))
        if module == ACCEPT_REPLAY[0]:
            accept = find_accept_hold(netlist, names, references[-3], references[-2], simulated, module,
                                      arguments, proofs, failures, len(entries), found.get("window_high"))

    # the reset synchronizers' second registers, by name
    for port, instance in RESETS:
        try:
            sub = module_of(modules, "d2d_reset_sync", instance)
            netlist = Netlist(modules, sub, instance, cells)
            cell, pin, net = netlist.registers.get("u_second", (None, None, None))
            if cell is None:
                raise Failure(f"{port}: {instance} has no register u_second")
            name = netlist.database_name(net, names)
            if name != port:
                raise Failure(f"{port}: {instance}/u_second drives {name}, not {port}")
            found[port] = (name, f"{instance}/u_second")
        except Failure as failure:
            failures.append(str(failure))

    # revision A's tie of ack_skip_en in the ring segment, which the ECO sweeps
    tie = None
    try:
        ring = Netlist(modules, module_of(modules, "d2d_ring_seg", "u_ring_seg"), "u_ring_seg", cells)
        driver = ring.driver.get("ack_skip_en")
        if driver is None or not ring.is_buffer(driver[0]):
            raise Failure("ack_skip_en: u_ring_seg's ack_skip_en is not driven by a buffer")
        source = ring.driver.get(driver[0]["pins"]["A"])
        if source is None or not source[0]["type"].startswith("TIELO"):
            raise Failure("ack_skip_en: the buffer of ack_skip_en is not fed by a low tie cell")
        tie = (driver[0]["name"], source[0]["name"])
    except Failure as failure:
        failures.append(str(failure))

    print(f"# eco/rev_b_find_nets.py {arguments.netlist} (RTL {arguments.rtl}): {len(proofs)} SAT proofs, logs in {arguments.work}")
    for port, _, _ in REFERENCES:
        if port in found:
            net, driver = found[port]
            print(f"  {port} {net} {driver}")
        if port == "clear_n" and accept and accept[0] == "or3":
            for bit, (net, driver) in enumerate(accept[1][:3]):
                print(f"  accept_replay_a[{bit}] {net} {driver}")
            for bit, (net, driver) in enumerate(accept[1][3:]):
                print(f"  accept_window_a[{bit}] {net} {driver}")
        elif port == "clear_n" and accept and accept[0] in ("or4", "ao211"):
            for bit, (net, driver) in enumerate(accept[1]):
                print(f"  accept_replay_a[{bit}] {net} {driver}")
    for port, _ in RESETS:
        if port in found:
            print(f"  {port} {found[port][0]} {found[port][1]}")
    if accept:
        print(f"accept_hold {accept[2][0]} {accept[2][1]} ({accept[0]})")
        if accept[0] not in ("or4", "ao211", "or3"):
            for bit, (net, driver) in enumerate(accept[1]):
                print(f"accept_replay {bit} {net} {driver}")
    if tie:
        print(f"ack_skip_en u_ring_seg/{tie[0]} u_ring_seg/{tie[1]}")
    for note in notes:
        print(f"# {note}")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


def find_accept_hold(netlist, names, replay_signature, window_signature, simulated, module, arguments, proofs, failures,
                     first, window_high):
    """Revision A's accept_hold: an OR4 of window[6], the AND of window[5:1] and two replay terms
    whose OR is replay_d (an earlier synthesis); an AO211 whose A1 & A2 | B or A1 & A2 | C is replay_d
    and whose other input is window_high (the synthesis of the current RTL), so that the patch takes
    the three replay terms as accept_replay_a[0] to [2]; or a gate with one input of revision A's
    replay_d on its own."""
    if "accept_hold" not in netlist.driver:
        failures.append("accept_hold: u_retry's accept_hold has no driver")
        return None
    gate = netlist.driver["accept_hold"][0]
    gate_name = f"{netlist.path}/{gate['name']}"
    inputs = [gate["pins"][p] for p in netlist.cells[gate["type"]]["inputs"]]
    try:
        if gate["type"].startswith("OR4"):
            window = {netlist.buffer_root(n) for n in inputs if simulated.get(n) is not None and
                      (simulated[n] & ~window_signature & MASK) == 0}
            terms = [n for n in inputs if netlist.buffer_root(n) not in window]
            window_inputs = [n for n in inputs if n not in terms]
            if len(terms) != 2 or len(window_inputs) != 2:
                raise Failure(f"accept_hold: OR4 {gate_name} has {len(terms)} replay terms, not two")
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_replay_a", terms,
                                first, lambda wires: " | ".join(wires)))
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_window", window_inputs,
                                first + 1, lambda wires: " | ".join(wires)))
            found = [(netlist.survivor(netlist.buffer_root(n), names), netlist.driver_name(netlist.buffer_root(n)))
                     for n in terms]
            return ("or4", found, ("accept_hold", gate_name))
        if gate["type"].startswith("AO211"):
            pins = gate["pins"]
            window_inputs = [pins[p] for p in ("B", "C") if simulated.get(pins[p]) == window_signature]
            if len(window_inputs) != 1:
                raise Failure(f"accept_hold: AO211 {gate_name} has {len(window_inputs)} inputs equal to "
                              f"{ACCEPT_WINDOW[1]} on the patterns, not one")
            other = [pins[p] for p in ("B", "C") if pins[p] != window_inputs[0]]
            terms = [pins["A1"], pins["A2"]] + other
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_replay_a", terms,
                                first, lambda wires: f"{wires[0]} & {wires[1]} | {wires[2]}"))
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_window", window_inputs,
                                first + 1, lambda wires: wires[0]))
            window = (netlist.survivor(netlist.buffer_root(window_inputs[0]), names),
                      netlist.driver_name(netlist.buffer_root(window_inputs[0])))
            if window_high is not None and window_high != window:
                raise Failure(f"accept_hold: AO211 {gate_name} takes its window term from {window[0]}, "
                              f"not from window_high's {window_high[0]}")
            found = [(netlist.survivor(netlist.buffer_root(n), names), netlist.driver_name(netlist.buffer_root(n)))
                     for n in terms]
            return ("ao211", found, ("accept_hold", gate_name))
        # an OR3 of revision A's replay_d and two terms whose OR is the window term (the synthesis of the RTL
        # with the void slots): replay_d feeds the patch's three replay inputs and the two terms its two window
        # inputs, and the gate goes
        if gate["type"].startswith("OR3"):
            replay = [n for n in inputs if simulated.get(n) == replay_signature]
            window_inputs = [n for n in inputs if n not in replay]
            if len(replay) != 1 or len(window_inputs) != 2:
                raise Failure(f"accept_hold: OR3 {gate_name} has {len(replay)} inputs equal to {ACCEPT_REPLAY[1]} "
                              f"on the patterns, not one")
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_replay_a", replay,
                                first, lambda wires: wires[0]))
            proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_window", window_inputs,
                                first + 1, lambda wires: " | ".join(wires)))
            found = [(netlist.survivor(netlist.buffer_root(n), names), netlist.driver_name(netlist.buffer_root(n)))
                     for n in replay * 3 + window_inputs]
            return ("or3", found, ("accept_hold", gate_name))
        # a gate that is neither an OR4, an AO211 nor an OR3: revision A's replay_d must be one net, which feeds
        # both replay inputs of the patch, and the gate goes
        replay = [n for n, s in simulated.items() if s == replay_signature]
        roots = sorted({netlist.buffer_root(n) for n in replay})
        if len(roots) != 1:
            raise Failure(f"accept_hold: {gate_name} is a {gate['type']}, and {len(roots)} nets of u_retry compute replay_d")
        proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_replay_a", roots,
                            first, lambda wires: wires[0]))
        proofs.append(prove(module, arguments.rtl, arguments.work, netlist, "accept_hold", ["accept_hold"],
                            first + 2, lambda wires: wires[0]))
        found = [(netlist.survivor(roots[0], names), netlist.driver_name(roots[0]))] * 2
        return (gate["type"], found, ("accept_hold", gate_name))
    except Failure as failure:
        failures.append(str(failure))
        return None


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
