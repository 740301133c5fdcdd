"""Hand-off folder of one level and revision, from the routed database that make signoff leaves.

The folder holds the routed database and its GDS, the level's LEF abstract, its Liberty views at
SS, TT and FF, the final Verilog netlist, sign-off's SPEF at each corner, the SDC of each mode and
manifest.txt; a top folder holds the partition's LEF and Liberty views as the top reads them too.
It is built beside its place as NAME.partial and takes the place only once every file is written,
so a failed run leaves no folder that looks whole. A missing input stops it before anything runs,
and so does a sign-off run whose verdict (report.json, "verdict") is not PASS.

Before the folder takes its place, the supply pins of each Liberty view become pg_pin groups with
the corner's voltage_map (handoff/liberty_supplies.py, supply names from the LEF), OpenSTA reads
every view back (handoff/liberty_read.tcl), and the pins of the LEF, the Liberty views and the
netlist are compared (handoff/pin_check.py); a difference stops the folder, which stays NAME.partial
with failure.txt in it.

usage: handoff.py --level chan|top --name FOLDER --revision A|B --odb DB --gds GDS --verilog V
                  --signoff DIR --views DIR --sdc SDC --out DIR [--partition-gds GDS] [...]
"""
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

import liberty_supplies
import pin_check
import views

# the top's views, one corner a session (flow/d2d_top/top.mk, TOP_CORNERS), and sign-off's extraction
CORNERS = ("SS", "TT", "FF")
# the modes of signoff/d2d_chan.toml and signoff/d2d_top.toml
MODES = ("func", "shift")
# the sign-off verdict that a level needs to be handed off: signoff's report.json says PASS, FAIL or
# PARTIAL (an --early run), and only PASS is a signed-off level
SIGNED_OFF = "PASS"
# the cell libraries whose voltages a corner's views take (handoff/libraries.tcl reads LVT and SLVT
# of these groups): asap7 lib/NLDM, every group of LVT and SLVT at the corner
CELL_LIB_FLAVOURS = ("LVT", "SLVT")
# the partition's cell, which the top instantiates; the replay macro (Edisto-D2D specification, section
# Replay macro)
CHAN = "d2d_chan"
MACRO = "fakeregfile_64x64"
CELLS = {"chan": "d2d_chan", "top": "d2d_top"}
HERE = os.path.dirname(os.path.abspath(__file__))


class Failure(Exception):
    """A hand-off that cannot be made; the message says why."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", choices=sorted(CELLS), required=True)
    parser.add_argument("--name", required=True, help="folder name, d2d_chan or d2d_top_b")
    parser.add_argument("--revision", choices=("A", "B"), required=True)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--verilog", required=True, help="final netlist, written with the database")
    parser.add_argument("--signoff", required=True, help="sign-off run folder: report.json, parasitics/")
    parser.add_argument("--views", required=True, help="the partition's handed views: d2d_chan.lef, d2d_chan_CORNER.lib")
    parser.add_argument("--sdc", required=True, help="the level's constraints, read with MODE set")
    parser.add_argument("--partition-gds", help="top only: the partition's GDS that the top's GDS merges")
    parser.add_argument("--out", required=True, help="the folder to write")
    parser.add_argument("--logs", help="session logs; OUT/../logs/NAME when not given")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--klayout-python", default="python3")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    if args.level == "top" and not args.partition_gds:
        parser.error("--partition-gds is needed for the top")
    args.cell = CELLS[args.level]
    args.macro_lib = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM", MACRO + ".lib")
    args.logs = args.logs or os.path.join(os.path.dirname(os.path.abspath(args.out)), "logs", args.name)
    return args


def check_inputs(args):
    """Every input, named with what it is; all missing ones are listed before failing."""
    need = [
        ("routed database", args.odb),
        ("GDS", args.gds),
        ("final Verilog netlist", args.verilog),
        ("constraints", args.sdc),
        ("sign-off report", os.path.join(args.signoff, "report.json")),
        ("replay macro's Liberty", args.macro_lib),
    ]
    need += [(f"sign-off extraction's {c} SPEF", os.path.join(args.signoff, "parasitics", c + ".spef")) for c in CORNERS]
    need += [("partition's LEF abstract as handed over", os.path.join(args.views, CHAN + ".lef"))]
    need += [(f"partition's {c} Liberty view as handed over", os.path.join(args.views, f"{CHAN}_{c}.lib")) for c in CORNERS]
    if args.level == "top":
        need += [("partition's GDS, which the top's GDS merges", args.partition_gds)]
    missing = []
    for what, path in need:
        if not os.path.isfile(path):
            missing.append(f"missing input: {path} ({what})")
        elif os.path.getsize(path) == 0:
            missing.append(f"empty input: {path} ({what})")
    if missing:
        missing.append("make signoff leaves the databases, GDS, netlists and sign-off runs; make abstract-chan the "
                       "partition's views, revision B's in the folder that chan_b_views names")
        raise Failure("\n".join(missing))


def replay_note(args):
    """The note each Liberty and the manifest carry: the replay macro's timing is typical only."""
    with open(args.macro_lib) as f:
        conditions = re.findall(r"operating_conditions\s*\(\s*\"?([^)\"\s]+)", f.read())
    # the note says typical only: a second or another condition in the platform's view would make it false
    if len(conditions) != 1 or not conditions[0].startswith("tt"):
        raise Failure(f"{args.macro_lib} has the operating conditions {conditions}, not one typical one: the "
                      "note that the replay macro's timing is typical only no longer holds")
    return (f"{MACRO}, the replay macro, has a typical view only (operating condition {conditions[0]}, "
            f"asap7 lib/NLDM/{MACRO}.lib): its arcs carry typical delays at SS, TT and FF alike, so every "
            "figure resting on them is an estimate")


def mark_liberty(source, note):
    """The Liberty's text with the note as a comment at the top of its library group."""
    with open(source) as f:
        text = f.read()
    group = re.search(r"library\s*\(\s*\"?[\w.]+\"?\s*\)\s*\{", text)
    if not group:
        raise Failure(f"{source}: no library group to mark")
    return text[:group.end()] + f"\n  /* {note} */" + text[group.end():]


def cell_libraries(args, corner):
    """The asap7 cell libraries of CORNER whose voltages the views take: each group of LVT and SLVT."""
    folder = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM")
    libs = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                  if re.fullmatch(rf"asap7sc7p5t_[A-Z]+_({'|'.join(CELL_LIB_FLAVOURS)})_{corner}_nldm_\d+\.lib(\.gz)?", name))
    if not libs:
        raise Failure(f"no asap7 cell library of corner {corner} in {folder}")
    return libs


def hand_liberty(args, source, target, cell, lef, corner, note, voltages):
    """SOURCE, marked with the note, with the supply pins that LEF names as pg_pin groups at the
    corner's voltages (handoff/liberty_supplies.py), written to TARGET. Returns what was done."""
    if corner not in voltages:
        try:
            voltages[corner] = liberty_supplies.corner_voltages(cell_libraries(args, corner))
        except liberty_supplies.SupplyError as error:
            raise Failure(f"corner {corner}: {error}")
    power, ground, origin = voltages[corner]
    try:
        supplies = views.lef_supplies(lef, cell)
        text, done = liberty_supplies.supplies_to_pg_pins(mark_liberty(source, note), target, cell, supplies,
                                                          power, ground)
    except (liberty_supplies.SupplyError, views.ViewError) as error:
        raise Failure(f"supply pins of {source}: {error}")
    with open(target, "w") as f:
        f.write(text)
    named = f"this folder's {os.path.basename(lef)}" if os.path.dirname(lef) == os.path.dirname(target) else lef
    return (f"supplies {os.path.basename(target)}: from {named} ({', '.join(f'{n} USE {u}' for n, u in sorted(supplies.items())) or 'none'}); "
            + "; ".join(done) + f"; voltages at {corner}: {origin}")


def openroad(args, script, output, log, **env):
    """One openroad session of handoff/SCRIPT, which writes OUTPUT; its log goes to LOG."""
    session_env = dict(os.environ, FLOW_HOME=args.flow_home, HANDOFF_THREADS=str(args.threads),
                       HANDOFF_ODB=args.odb, HANDOFF_OUT=output, **env)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, script)]
    start = time.time()
    with open(log, "w") as f:
        code = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, env=session_env).returncode
    with open(log) as f:
        lines = f.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if code or errors or not os.path.isfile(output) or os.path.getsize(output) == 0:
        tail = "\n  ".join((errors or lines)[-8:])
        raise Failure(f"{script} (exit {code}) wrote no {output}; {log}:\n  {tail}")
    print(f"handoff: {args.name}: {os.path.basename(output)} in {time.time() - start:.0f} s", flush=True)
    return lines


def expect(path, pattern, what):
    with open(path) as f:
        if not re.search(pattern, f.read()):
            raise Failure(f"{path} holds no {what}")


def gds_cell(args, gds, cell):
    out = subprocess.run([args.klayout_python, os.path.join(HERE, "gds_cell.py"), gds, cell],
                         capture_output=True, text=True)
    if out.returncode:
        raise Failure(f"gds_cell.py {gds} {cell} (exit {out.returncode}):\n{out.stderr[-2000:]}")
    return json.loads(out.stdout)


def check_gds(args, gds):
    """The level's GDS has the level's cell on top; the top's has the partition's layout in its
    d2d_chan cell. Returns the manifest's line on it."""
    own = gds_cell(args, gds, args.cell)
    if own["top_cells"] != [args.cell] or not own["own"]:
        raise Failure(f"{args.gds}: top cells {own['top_cells']}, cell {args.cell} with shapes {own['own']}")
    if args.level == "chan":
        return (f"top cell {args.cell}, {own['instances']} instances, "
                f"{sum(own['own'].values())} shapes of its own")
    merged = gds_cell(args, gds, CHAN)
    partition = gds_cell(args, args.partition_gds, CHAN)
    if merged["own"] is None:
        raise Failure(f"{args.gds} has no cell {CHAN}: the partition's layout was not merged")
    if merged["own"] != partition["own"] or merged["instances"] != partition["instances"] \
            or set(merged["below"]) != set(partition["below"]):
        raise Failure(f"the {CHAN} cell of {args.gds} is not the layout of {args.partition_gds}: "
                      f"{merged['instances']} against {partition['instances']} instances, "
                      f"{sum((merged['own'] or {}).values())} against {sum(partition['own'].values())} shapes of its own, "
                      f"cells below only in the top's GDS {sorted(set(merged['below']) - set(partition['below']))[:5]}, "
                      f"only in the partition's {sorted(set(partition['below']) - set(merged['below']))[:5]}")
    line = (f"the {CHAN} cell of this GDS holds the routing ({sum(partition['own'].values())} shapes) and the "
            f"{partition['instances']} instances of {args.partition_gds}")
    differ = {name: (merged["below"][name], n) for name, n in partition["below"].items() if merged["below"][name] != n}
    if differ:
        doubled = sum(1 for a, b in differ.values() if a == 2 * b)
        first = sorted(differ)[0]
        line += (f"; {len(differ)} of the {len(partition['below'])} cells below it hold other shape counts than there "
                 f"({doubled} of them twice as many, e.g. {first} {differ[first][0]} against {differ[first][1]}): "
                 "cells of the same name in the top's cell GDS and the partition's GDS were read into one")
    return line


def read_back(args, folder):
    """OpenSTA's reader (openroad's read_liberty) on every Liberty view of FOLDER, one session; the
    pins it reads must be the LEF's signal pins, bit by bit and with their directions, and no supply.
    Returns the manifest's line."""
    triples = []
    expected = {}
    for name in sorted(os.listdir(folder)):
        m = re.fullmatch(r"(\w+)_(SS|TT|FF)\.lib", name)
        if not m:
            continue
        cell = m.group(1)
        path = os.path.join(folder, name)
        triples += [path, f"{cell}_{m.group(2)}", cell]
        try:
            signals, supplies = views.lef_ports(os.path.join(folder, f"{cell}.lef"), cell)
        except views.ViewError as error:
            raise Failure(str(error))
        pins = {}
        for port, (direction, width, lo, hi) in signals.items():
            pins[port] = direction
            if lo is not None:
                pins.update({f"{port}[{i}]": direction for i in range(lo, hi + 1)})
        expected[path] = (pins, supplies)
    log = os.path.join(args.logs, "liberty_read.log")
    report = os.path.join(args.logs, "liberty_read.txt")
    lines = openroad(args, "liberty_read.tcl", report, log, HANDOFF_LIBS=" ".join(triples))
    warnings = [line for line in lines if line.startswith("[WARNING")]
    read = {}
    with open(report) as f:
        for line in f:
            path, pin, direction = line.split()
            read.setdefault(path, {})[pin] = direction
    differences = []
    for path, (pins, supplies) in expected.items():
        got = read.get(path, {})
        for pin in sorted(set(pins) | set(got)):
            if pins.get(pin) != got.get(pin):
                lef_side = f"USE {supplies[pin]}" if pin in supplies else pins.get(pin, "absent")
                differences.append(f"{os.path.basename(path)}: {pin} {got.get(pin, 'absent')} as OpenSTA reads it, "
                                   f"{lef_side} in the LEF")
    if differences:
        raise Failure(f"OpenSTA reads other pins than the LEF has ({log}, {report}):\n  " + "\n  ".join(differences[:20]))
    return (f"OpenSTA's read_liberty (openroad, handoff/liberty_read.tcl) read {len(expected)} Liberty views: no error, "
            f"{len(warnings)} warnings{': ' + warnings[0] if warnings else ''}; the pins it reads are the LEF's signal "
            f"pins with their directions, no supply among them ({sum(len(p) for p, _ in expected.values())} in all)")


def check_pins(args, folder):
    """handoff/pin_check.py on the level's LEF, Liberty views and netlist, and on a top folder's
    partition views (LEF and Liberty); a difference stops the folder. Returns the manifest's lines."""
    runs = [(args.cell, True)] + ([(CHAN, False)] if args.level == "top" else [])
    lines = []
    for cell, netlist in runs:
        libs = [os.path.join(folder, f"{cell}_{c}.lib") for c in CORNERS]
        differences, summary = pin_check.compare(cell, os.path.join(folder, f"{cell}.lef"), libs,
                                                 os.path.join(folder, f"{cell}.v") if netlist else None)
        if differences:
            raise Failure(f"pin check of {cell}: {len(differences)} difference{'' if len(differences) == 1 else 's'} between LEF, Liberty"
                          f"{' and netlist' if netlist else ''} (handoff/pin_check.py):\n  " + "\n  ".join(differences[:20]))
        lines.append(f"pin check {cell}: PASS, {summary} (handoff/pin_check.py)")
    return lines


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def build(args):
    started = time.time()
    check_inputs(args)
    note = replay_note(args)
    with open(os.path.join(args.signoff, "report.json")) as f:
        report = json.load(f)
    verdict = report.get("verdict")
    if verdict != SIGNED_OFF:
        failed = [f"{name} ({check.get('status')})" for name, check in sorted(report.get("checks", {}).items())
                  if isinstance(check, dict) and check.get("status") not in ("pass", "n/a", None)]
        raise Failure(f"sign-off run {args.signoff}: report.json has verdict {verdict!r}, not {SIGNED_OFF!r}; "
                      f"checks not passed: {', '.join(failed) or 'none listed'}. A level that failed sign-off is "
                      "not handed off: no folder written")
    signed = {digest: path for path, digest in report.get("inputs", {}).items()}
    # every sign-off run beside it, its own first: which of them read a handed file
    root = os.path.dirname(os.path.normpath(args.signoff))
    read_by = {digest: (args.signoff, path) for digest, path in signed.items()}
    for run in sorted(os.listdir(root)):
        other = os.path.join(root, run, "report.json")
        if os.path.join(root, run) != os.path.normpath(args.signoff) and os.path.isfile(other):
            with open(other) as f:
                for path, digest in json.load(f).get("inputs", {}).items():
                    read_by.setdefault(digest, (os.path.join(root, run), path))

    # the SPEF is the sign-off run's extraction of its database: that database has to be the handed one
    odb_sha = sha256(args.odb)
    if odb_sha not in signed:
        listed = [p for p in report.get("inputs", {}) if p.endswith(".odb")]
        raise Failure(f"the sign-off run {args.signoff} did not read {args.odb} (sha256 {odb_sha}): its "
                      f"report.json lists {listed} with other digests, so its SPEF belongs to another database")

    # the GDS before any session, so that a wrong merge stops the run at once
    gds_line = check_gds(args, args.gds)

    out = os.path.abspath(args.out)
    partial = out + ".partial"
    args.partial = partial
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    os.makedirs(args.logs, exist_ok=True)
    cell = args.cell
    source = {}  # file name in the folder: where it came from

    def signed_note(path):
        digest = sha256(path)
        if digest in read_by:
            return f"; sign-off run {read_by[digest][0]} read it as {read_by[digest][1]}"
        return f"; no sign-off run under {root} read it"

    def copy(path, name, why):
        shutil.copyfile(path, os.path.join(partial, name))
        source[name] = f"{path}{why}"

    copy(args.odb, f"{cell}.odb", signed_note(args.odb))
    copy(args.gds, f"{cell}.gds", signed_note(args.gds))
    copy(args.verilog, f"{cell}.v", ", written by the flow with the database")
    for corner in CORNERS:
        copy(os.path.join(args.signoff, "parasitics", corner + ".spef"), f"{cell}_{corner}.spef",
             f", the extraction of sign-off run {args.signoff}")

    # the partition's views as handed over: the partition folder's, and the ones a top folder's top reads
    # their supply pins as pg_pin groups, named by the LEF handed with them
    handed_lef = os.path.join(args.views, CHAN + ".lef")
    voltages = {}
    supply_lines = []
    for corner in CORNERS:
        lib = os.path.join(args.views, f"{CHAN}_{corner}.lib")
        supply_lines.append(hand_liberty(args, lib, os.path.join(partial, f"{CHAN}_{corner}.lib"), CHAN, handed_lef,
                                         corner, note, voltages))
        source[f"{CHAN}_{corner}.lib"] = (f"{lib} (sha256 {sha256(lib)}) with the replay macro's note added and its "
                                          "supply pins as pg_pin groups (handoff/liberty_supplies.py)" + signed_note(lib))
    if args.level == "top":
        copy(handed_lef, f"{CHAN}.lef", signed_note(handed_lef))

    # the level's own LEF abstract
    lef = os.path.join(partial, f"{cell}.lef")
    openroad(args, "lef.tcl", lef, os.path.join(args.logs, "lef.log"))
    expect(lef, rf"MACRO\s+{cell}\b", f"MACRO {cell}")
    source[f"{cell}.lef"] = f"write_abstract_lef -bloat_occupied_layers on {args.odb} (handoff/lef.tcl)"
    if args.level == "chan":
        same = sha256(lef) == sha256(handed_lef)
        source[f"{cell}.lef"] += (f"; {'byte for byte the' if same else 'differs from the'} LEF handed over, "
                                  f"{handed_lef}")

    # the SDC of each mode; the first session's log shows how the SPEF's names meet the database
    unfound = None
    for mode in MODES:
        sdc = os.path.join(partial, f"{cell}_{mode}.sdc")
        lines = openroad(args, "sdc.tcl", sdc, os.path.join(args.logs, f"sdc_{mode}.log"),
                         HANDOFF_LEVEL=args.level, HANDOFF_MODE=mode, HANDOFF_SDC=args.sdc,
                         HANDOFF_SPEF=os.path.join(partial, f"{cell}_SS.spef"),
                         HANDOFF_CHAN_LIB=os.path.join(partial, f"{CHAN}_SS.lib"))
        expect(sdc, r"create_clock", "create_clock")
        source[f"{cell}_{mode}.sdc"] = (f"write_sdc of {args.sdc} read with MODE={mode} on {args.odb} and "
                                        f"{cell}_SS.spef at SS (handoff/sdc.tcl)")
        if unfound is None:
            unfound = [line.replace(partial, args.out) for line in lines if re.search(r"STA-16(48|50)", line)]

    # the top's own views, one corner a session
    if args.level == "top":
        for corner in CORNERS:
            raw = os.path.join(args.logs, f"{cell}_{corner}.lib")
            openroad(args, "liberty.tcl", raw, os.path.join(args.logs, f"liberty_{corner}.log"),
                     HANDOFF_CORNER=corner, HANDOFF_CELL=cell, HANDOFF_SDC=args.sdc,
                     HANDOFF_SPEF=os.path.join(partial, f"{cell}_{corner}.spef"),
                     HANDOFF_CHAN_LIB=os.path.join(partial, f"{CHAN}_{corner}.lib"))
            expect(raw, rf"cell\s*\(\s*\"?{cell}\"?\s*\)", f"cell ({cell})")
            supply_lines.append(hand_liberty(args, raw, os.path.join(partial, f"{cell}_{corner}.lib"), cell, lef,
                                             corner, note, voltages))
            source[f"{cell}_{corner}.lib"] = (f"write_timing_model in func mode on {args.odb} with {cell}_{corner}.spef "
                                              f"and {CHAN}_{corner}.lib (handoff/liberty.tcl), the replay macro's "
                                              "note added, its supply pins as pg_pin groups (handoff/liberty_supplies.py)")

    # every Liberty view read back by OpenSTA, then the pins of each level's LEF, Liberty and netlist
    read_line = read_back(args, partial)
    pin_lines = check_pins(args, partial)

    spefs = {c: sha256(os.path.join(partial, f"{cell}_{c}.spef")) for c in CORNERS}
    head = git("rev-parse", "HEAD")
    changed = len([line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line])
    level = "partition" if args.level == "chan" else "top"
    lines = [
        f"hand-off {args.name}: {cell} ({level}), revision {args.revision}",
        f"git HEAD: {head} (work tree: {changed} tracked files differ from HEAD)",
        f"written: {utc(time.time())} by handoff/handoff.py",
        f"build run: {args.odb}, written {utc(os.path.getmtime(args.odb))}",
        f"sign-off run: {args.signoff}, verdict {report.get('verdict')}, report.json sha256 "
        f"{sha256(os.path.join(args.signoff, 'report.json'))}; it read this database as {signed[odb_sha]}",
        f"replay macro: {note}. Each Liberty view here says so at the top of its library group.",
        "parasitics: " + ("the SS, TT and FF SPEF are byte for byte the same: one extraction stands for the three corners"
                          if len(set(spefs.values())) == 1 else "the SS, TT and FF SPEF differ"),
        f"parasitics: {len(unfound)} names of the SS SPEF not found when read into this database "
        f"(STA-1648, STA-1650){': ' + unfound[0] if unfound else ''}",
        f"GDS: {gds_line}",
        *supply_lines,
        read_line,
        *pin_lines,
        "Liberty views: func mode, source latency 0, the driving cell of the SDC left out (flow/d2d_top/abstract.tcl)",
    ]
    if args.level == "top" and args.revision == "B":
        lines.append("revision B: the top's database, netlist, SPEF and SDC are revision A's, which stand since the ECO "
                     "keeps the partition's outline, pins and clock tree (signoff/d2d_chan_b.toml, [frozen]); the GDS, "
                     "the partition's views and the top's Liberty views, timed with them, are revision B's")
    lines += [
        "",
        "file bytes sha256 from",
    ]
    for name in sorted(source):
        path = os.path.join(partial, name)
        lines.append(f"{name} {os.path.getsize(path)} {sha256(path)} {source[name]}")
    with open(os.path.join(partial, "manifest.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)
    print(f"handoff: {args.name}: {len(source) + 1} files in {args.out} in {time.time() - started:.0f} s")


def main():
    args = arguments()
    try:
        build(args)
    except Failure as failure:
        partial = getattr(args, "partial", None)
        if partial and os.path.isdir(partial):
            with open(os.path.join(partial, "failure.txt"), "w") as f:
                f.write(f"handoff {args.name}: not handed off, this folder is incomplete\n{failure}\n")
            print(f"handoff: {args.name}: {args.out}.partial left as it stood, with failure.txt; {args.out} not written",
                  file=sys.stderr)
        for line in str(failure).splitlines():
            print(f"handoff: {args.name}: {line}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
