#!/usr/bin/env python3
"""Prove that revision A's synthesis with the revision B patch computes revision B's next state.

usage: python3 eco/rev_b_patch_equiv.py --rtl-b DIR --patch NETLIST [--tcl FILE] [--work DIR]
                                        [--change CELL=TYPE] SYNTH_NETLIST

SYNTH_NETLIST is revision A's synthesized partition (the flow's 1_synth.v), whose nets eco/rev_b.tcl
connects to the patch; --rtl-b is revision B's RTL (rtl with eco/rev_b.patch applied, the Makefile's
build/rev_b/rtl); --patch is the patch as mapped by eco/rev_b_patch.tcl; --tcl is the ECO script whose
table of synthesis nets gives the patch's inputs (eco/rev_b.tcl); --work takes the Verilog and the
Yosys logs (build/rev_b_patch_equiv by default). --change CELL=TYPE gives one cell of the patch
another type with the same pins, so that the check can be seen to fail.

For d2d_retry and d2d_ring_seg in turn, the script
  1. maps revision B's RTL module as the flow's synthesis reads it (submodules flattened, FSMs
     recoded), and cuts every register: its output becomes a free input, its next state an output;
  2. adds revision A's netlist cells of the cones of every net that eco/rev_b.tcl feeds into the
     patch (the table's nets, the ports and registers it takes by name, and the next state of the
     registers whose D pins it takes over), with the same free register outputs;
  3. adds the patch, its inputs from those nets, and the three new registers' outputs free;
  4. proves with Yosys's SAT solver that each output of the patch equals revision B's value: the
     read address, read_now, the next states of the read pointer, read_valid, the replay flag, the
     ring segment's RING_CTRL bit, response bit 0 and both stages of the synchronizer, and
     accept_hold.
It prints one line per compared output and ends with EQUIV PASS, or names each output that differs
(with the SAT model's values of both sides in its log) and exits non-zero; a missing file, a table
row that is not understood or a SAT run that does not end in a verdict also fail.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rev_b_find_nets as nets  # noqa: E402  (the netlist reader, cones and library of the table's search)

Failure = nets.Failure

# the RTL files of each module of revision B and its instance in d2d_chan
MODULES = {
    "d2d_retry": ("u_retry", ["d2d_retry.v"]),
    "d2d_ring_seg": ("u_ring_seg", ["d2d_ring_seg.v", "d2d_sync.v"]),
}
# revision A's registers whose outputs (QN) eco/rev_b.tcl feeds into the patch (its flop_qn calls)
REGISTER_INPUTS = {
    "d2d_retry": [(f"read_q_n[{bit}]", f"replay_seq[{bit}]") for bit in range(7)]
    + [("read_valid_q_n", "replay_valid"), ("replay_q_n", "replay_active")],
    "d2d_ring_seg": [("serve_state_2_n", "serve_q[2]"), ("head_write_n", "queue_write_q[0]"),
                     ("head_data_0_n", "queue_data_q[0]")],
}
# ports and nets that eco/rev_b.tcl takes by name: patch port, database net
NAMED_INPUTS = [(f"rx_ack[{bit}]", f"rx_ack[{bit}]") for bit in range(7)] + \
               [(f"next_q[{bit}]", f"next_seq[{bit}]") for bit in range(7)]
# state registers that the synthesis recodes one-hot (Yosys's fsm pass, which the netlist's names
# serve_q[2] and serve_q[3] show): only one-hot codes are reached from reset, and the proof holds
# for those; the patch, as revision B's synthesis, reads one bit of serve_q where the RTL compares
# the whole code
ONE_HOT = {"d2d_retry": [], "d2d_ring_seg": ["serve_q"]}
# the table's rows of link control, proven there against its outputs run and seq_clear, which
# d2d_chan (rtl/d2d_chan.v) connects to d2d_retry's inputs of the same names
LINK_CONTROL = {"d2d_retry": {"run": "run", "seq_clear": "seq_clear"}, "d2d_ring_seg": {}}
# the changed nets: patch port of revision A's value, revision A's net (a module port) or register
# whose D pin the ECO takes over, patch port of revision B's value, and revision B's value in the
# module (a port, or the next state of a register of the RTL, written REGISTER.d)
CHANGED = {
    "d2d_retry": [(f"read_addr_a[{bit}]", ("net", f"rd_addr[{bit}]"), f"read_addr[{bit}]", f"rd_addr[{bit}]")
                  for bit in range(6)]
    + [("read_now_a", ("net", "rd_en"), "read_now", "rd_en")]
    + [(f"read_q_d_a[{bit}]", ("d", f"replay_seq[{bit}]"), f"read_q_d[{bit}]", ("d", "read_q", bit))
       for bit in range(7)]
    + [("read_valid_d_a", ("d", "replay_valid"), "read_valid_d", ("d", "read_valid_q", None)),
       ("replay_d_a", ("d", "replay_active"), "replay_d", ("d", "replay_q", None)),
       (None, None, "accept_hold", "accept_hold")],
    "d2d_ring_seg": [("resp_data_0_d_a", ("d", "resp_data_q[0]"), "resp_data_0_d", ("d", "resp_data_q", 0)),
                     (None, None, "skip_enable_d", ("d", "ack_skip_en_q", None)),
                     (None, None, "meta_d", ("d", "u_ack_skip_sync.meta_q", None)),
                     (None, None, "sync_d", ("d", "u_ack_skip_sync.sync_q", None))],
}
# revision B's new registers, whose outputs the patch reads inverted (QN), as RTL wires
NEW_REGISTERS = {
    "d2d_retry": [("sync_q_n", "ack_skip_en")],
    "d2d_ring_seg": [("skip_enable_q_n", "ack_skip_en_q"), ("meta_q_n", "u_ack_skip_sync.meta_q"),
                     ("sync_q_n", "u_ack_skip_sync.sync_q")],
}


def read_table(path):
    """eco/rev_b.tcl's table of synthesis nets: patch port -> database net."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\nforeach \{port net driver\} \{\n(.*?)\n\} \{\n", text, re.S)
    if match is None:
        raise Failure(f"{path} has no table of synthesis nets")
    table = {}
    for line in match.group(1).splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"{path}: table row not understood: {line.strip()}")
        table[fields[0]] = fields[1]
    return table


def escape(name):
    """A Verilog name for a wire of the mapped RTL: escaped when it holds a dot."""
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def rtl_bit(name, bit):
    return escape(name) if bit is None else f"{escape(name)}[{bit}]"


def run_yosys(commands, log):
    script = log[:-4] + ".ys"
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    return result.returncode


def prepare_b(module, rtl_dir, work):
    """Revision B's module mapped to Yosys gates with every register cut: REG.q inputs, REG.d outputs."""
    files = MODULES[module][1]
    commands = []
    for name in files:
        path = os.path.join(rtl_dir, name)
        if not os.path.exists(path):
            raise Failure(f"RTL file {path} is missing")
        commands.append(f"read_verilog -sv {path}")
    prepared = os.path.join(work, f"{module}_b_cut.v")
    commands += [
        # the coarse part of the flow's synthesis, as eco/rev_b_find_nets.py prepares revision A
        f"synth -top {module} -flatten -run :fine",
        "memory_map",
        "opt",
        "select -assert-none t:$mem* t:$dlatch*",
        # a register's reset and enable become logic ahead of a plain register, which is then cut
        "dffunmap",
        "opt_clean",
        "expose -evert-dff",
        "techmap",
        "opt_clean",
        f"write_verilog -noattr {prepared}",
    ]
    log = os.path.join(work, f"{module}_b_cut.log")
    if run_yosys(commands, log) != 0:
        raise Failure(f"Yosys could not map revision B's {module} (see {log})")
    with open(prepared) as handle:
        return handle.read()


def patch_ports(text):
    """The patch's ports and widths, from its mapped netlist."""
    ports = {}
    for kind, high, low, name in re.findall(r"\n\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text):
        ports[name] = (kind, int(high) + 1 if high else None)
    if not ports:
        raise Failure("the patch netlist has no ports")
    return ports


def local_net(netlist, names, database_name):
    """The module's own name of a database net: a path inside the instance, or the net outside a port."""
    prefix = netlist.path + "/"
    if database_name.startswith(prefix):
        return database_name[len(prefix):]
    inside = [net for (path, net), name in names.items() if path == netlist.path and name == database_name]
    if len(inside) != 1:
        return None
    return inside[0]


def build_miter(module, netlist, names, table, patch_text, rtl_b_dir, prepared, work):
    """Revision B's cut module with revision A's cones and the patch added, and one keep wire per
    compared output. Returns the Verilog and the compared outputs (name, patch side, RTL side)."""
    wire = lambda net: "rev_b_net_" + re.sub(r"\W", "_", net)
    connections = {}  # patch port bit -> expression
    roots = []

    def from_net(port, net):
        if net not in netlist.driver and net not in netlist.boundary:
            raise Failure(f"{port}: net {netlist.path}/{net} is neither driven nor an input of the module")
        roots.append(net)
        connections[port] = wire(net)

    for port, database_name in list(table.items()) + NAMED_INPUTS:
        net = LINK_CONTROL[module].get(port) or local_net(netlist, names, database_name)
        if net is not None and (net in netlist.driver or net in netlist.boundary):
            from_net(port, net)
    for port, register in REGISTER_INPUTS[module]:
        entry = netlist.registers.get(register)
        if entry is None:
            raise Failure(f"{port}: {netlist.path} has no register {register}")
        cell, pin, net = entry
        if not pin.startswith("QN"):
            raise Failure(f"{port}: register {netlist.path}/{register} has no QN output")
        from_net(port, net)
    compared = []
    for port_a, source, port_b, value_b in CHANGED[module]:
        if port_a is not None:
            kind, name = source
            if kind == "net":
                net = local_net(netlist, names, name) or name
            else:
                entry = netlist.registers.get(name)
                if entry is None or "D" not in entry[0]["pins"]:
                    raise Failure(f"{port_a}: {netlist.path} has no register {name} with a D pin")
                net = entry[0]["pins"]["D"]
            from_net(port_a, net)
        if isinstance(value_b, tuple):
            _, register, bit = value_b
            value_b = rtl_bit(f"{register}.d", bit)
        compared.append((port_b, value_b))
    for port, register in NEW_REGISTERS[module]:
        connections[port] = f"~{escape(register)}"

    cells, inputs = netlist.cone(roots)
    lines = []
    declared = set()
    for net in list(inputs) + [n for c in cells for n in c["pins"].values()]:
        if net not in declared:
            declared.add(net)
            lines.append(f"wire {wire(net)};")
    for net in sorted(inputs):
        variable = netlist.boundary[net]
        if variable[0] == "port":
            source = variable[1]
        elif variable[0] == "register":
            source = f"~{variable[1]}" if variable[2].startswith("QN") else variable[1]
        else:
            source = nets.rtl_connection(rtl_b_dir, module, variable[1], net)
        lines.append(f"assign {wire(net)} = {source};")
    for cell in cells:
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in cell["pins"].items())
        instance = "rev_b_a_" + re.sub(r"\W", "_", cell["name"])
        lines.append(f"{cell['type']} {instance} ({pins});")

    # the patch: inputs from revision A's nets, or free where the other module holds them
    ports = patch_ports(patch_text)
    pins = []
    for name, (kind, width) in ports.items():
        bits = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        values = []
        for bit in bits:
            if kind == "output":
                lines.append(f"wire {wire('patch_' + bit)};")
                values.append(wire("patch_" + bit))
            elif bit in connections:
                values.append(connections[bit])
            else:
                lines.append(f"wire {wire('free_' + bit)};")
                values.append(wire("free_" + bit))
        pins.append(f".{name}({{{', '.join(reversed(values))}}})")
    lines.append(f"rev_b_patch rev_b_patch_cell ({', '.join(pins)});")
    care = ["1'b1"]
    for register in ONE_HOT[module]:
        declaration = re.search(rf"\n\s*wire \[(\d+):0\] {register};", prepared)
        if declaration is None or int(declaration.group(1)) < 2:
            raise Failure(f"{module}: the mapped RTL has no state register {register} recoded one-hot")
        care.append(f"({register} != 0 && ({register} & ({register} - 1'b1)) == 0)")
    lines.append(f"(* keep *) wire rev_b_care = {' && '.join(care)};")
    for index, (port_b, value_b) in enumerate(compared):
        lines.append(f"(* keep *) wire rev_b_patch_{index} = {wire('patch_' + port_b)};")
        lines.append(f"(* keep *) wire rev_b_ref_{index} = {value_b};")
        lines.append(f"(* keep *) wire rev_b_ok_{index} = !rev_b_care || rev_b_patch_{index} == rev_b_ref_{index};")
    position = prepared.rfind("endmodule")
    return prepared[:position] + "\n".join(lines) + "\n" + prepared[position:], compared, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--rtl-b", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tcl", default="eco/rev_b.tcl")
    parser.add_argument("--work", default="build/rev_b_patch_equiv")
    parser.add_argument("--change", action="append", default=[])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if not os.path.exists(arguments.patch):
        raise Failure(f"patch netlist {arguments.patch} is missing")
    with open(arguments.patch) as handle:
        patch_text = handle.read()
    for change in arguments.change:
        cell, _, kind = change.partition("=")
        patch_text, count = re.subn(rf"\n(\s*)\w+_ASAP7_75t_L(\s+){re.escape(cell)}(\s*\()",
                                    rf"\n\g<1>{kind}\g<2>{cell}\g<3>", patch_text)
        if count != 1:
            raise Failure(f"--change {change}: the patch has {count} cells named {cell}")
        print(f"# the patch's cell {cell} changed to {kind}")
    patch_path = os.path.join(arguments.work, "rev_b_patch.v")
    with open(patch_path, "w") as handle:
        handle.write(patch_text)

    table = read_table(arguments.tcl)
    cells = nets.read_libraries()
    modules = nets.read_netlist(arguments.netlist)
    names = nets.top_names(modules)
    print(f"# eco/rev_b_patch_equiv.py {arguments.netlist}, revision B RTL {arguments.rtl_b}, patch {arguments.patch}")
    failures = []
    for module, (instance, _) in MODULES.items():
        netlist = nets.Netlist(modules, nets.module_of(modules, module, instance), instance, cells)
        prepared = prepare_b(module, arguments.rtl_b, arguments.work)
        text, compared, cone_cells = build_miter(module, netlist, names, table, patch_text, arguments.rtl_b,
                                                 prepared, arguments.work)
        source = os.path.join(arguments.work, f"{module}_miter.v")
        with open(source, "w") as handle:
            handle.write(text)
        commands = [f"read_liberty -ignore_miss_func {os.path.join(nets.LIBRARY_DIR, name)}"
                    for name in nets.LIBRARIES[:-1]]
        commands += [f"read_verilog {patch_path}", f"read_verilog {source}", f"hierarchy -top {module}",
                     "flatten", "techmap", "opt_clean"]
        for index, _ in enumerate(compared):
            commands.append(f"sat -prove rev_b_ok_{index} 1 -show rev_b_patch_{index},rev_b_ref_{index}")
        log = os.path.join(arguments.work, f"{module}_miter.log")
        code = run_yosys(commands, log)
        with open(log) as handle:
            verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", handle.read())
        if code != 0 or len(verdicts) != len(compared):
            failures.append(f"{module}: Yosys gave {len(verdicts)} verdicts for {len(compared)} outputs (see {log})")
            continue
        print(f"# {module}: {cone_cells} cells of revision A's {instance}, log {log}")
        for (port_b, value_b), verdict in zip(compared, verdicts):
            ok = verdict.startswith("no model")
            print(f"  {'proven' if ok else 'DIFFERS'} patch {port_b} == revision B {value_b.strip()}")
            if not ok:
                failures.append(f"{module}: the patch's {port_b} differs from revision B's {value_b.strip()} "
                                f"(model in {log})")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    if not failures:
        print("EQUIV PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
