"""Supply pins of a written Liberty view as pg_pin groups, with the corner's voltage_map.

write_timing_model lists a block's supply pins (VDD, VSS) as plain input pins, which disagrees
with the LEF abstract (USE POWER, USE GROUND) and with the netlist, where they are no ports. This
post-processor takes the supply names from the LEF, not from a list of its own: every pin of the
LEF macro with USE POWER or USE GROUND becomes, in the Liberty cell of the same name,

    pg_pin (NAME) { pg_type : primary_power | primary_ground; voltage_name : "NAME"; }

in place of the plain pin where the view has one, or added where it has none. The library group
gets voltage_map (NAME, V) for each: a power pin at the corner's supply voltage, a ground pin at
the cell libraries' ground voltage. Both voltages are read from the asap7 cell libraries of the
corner (their nom_voltage, and the voltage_map of the voltage names their pg_pins use), never
written here: SS 0.63 V, TT 0.70 V, FF 0.77 V in the platform's lib/NLDM at the time of writing.

It stops, writing nothing, when a supply pin carries timing or another pin's arc names it, when
the view's own nom_voltage is not the corner's, when the LEF has more than one power pin (one
corner voltage covers one supply), or when a pg_pin of the view has another pg_type than the LEF.

usage: liberty_supplies.py --lef LEF --cell CELL --source LIB --target LIB --cell-libs LIB [LIB ...]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

PG_TYPE = {"POWER": "primary_power", "GROUND": "primary_ground"}
# the head of a cell library that holds its header and its first cell's pg_pin groups: the LVT and
# SLVT libraries of asap7's lib/NLDM reach their first primary_ground pg_pin within 7,539 bytes;
# 1 MB leaves room and spares reading the whole library
HEAD_CHARS = 1 << 20


class SupplyError(Exception):
    pass


def corner_voltages(cell_libs):
    """(power volts, ground volts, source line) from the cell libraries of one corner. Every library
    must give the same: nom_voltage equal to the voltage_map of its primary_power pg_pins' voltage
    name, and one voltage_map for its primary_ground pg_pins' voltage name."""
    if not cell_libs:
        raise SupplyError("no cell library to read the corner's voltage from")
    found = {}
    for path in cell_libs:
        opener = views.gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            head = f.read(HEAD_CHARS)
        nominal = re.search(r"\bnom_voltage\s*:\s*([-\d.eE+]+)", head)
        maps = {name: float(v) for name, v in re.findall(r"\bvoltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-\d.eE+]+)\s*\)", head)}
        names = {}
        for kind in ("power", "ground"):
            m = re.search(r"pg_pin\s*\([^)]*\)\s*\{[^}]*?pg_type\s*:\s*\"?primary_" + kind +
                          r"\"?\s*;[^}]*?voltage_name\s*:\s*\"?(\w+)\"?", head)
            if not m:
                m = re.search(r"pg_pin\s*\([^)]*\)\s*\{[^}]*?voltage_name\s*:\s*\"?(\w+)\"?\s*;[^}]*?pg_type\s*:\s*"
                              r"\"?primary_" + kind, head)
            names[kind] = m.group(1) if m else None
        if not nominal or names["power"] not in maps or names["ground"] not in maps:
            raise SupplyError(f"{path}: nom_voltage {nominal.group(1) if nominal else None}, primary power "
                              f"{names['power']}, primary ground {names['ground']}, voltage_map {maps}: the "
                              "corner's voltages cannot be read from it")
        power, ground = maps[names["power"]], maps[names["ground"]]
        if abs(power - float(nominal.group(1))) > 1e-9:
            raise SupplyError(f"{path}: nom_voltage {nominal.group(1)} V, but voltage_map ({names['power']}, {power})")
        found[path] = (power, ground)
    if len(set(found.values())) != 1:
        raise SupplyError("the cell libraries of one corner give different voltages: " +
                          ", ".join(f"{os.path.basename(p)} {v}" for p, v in found.items()))
    power, ground = next(iter(found.values()))
    first = sorted(found)[0]
    source = (f"nom_voltage {power:g} V and voltage_map ground {ground:g} V of {len(found)} asap7 cell "
              f"libraries of the corner, all alike ({os.path.basename(first)} among them)")
    return power, ground, source


def line_start(text, at):
    return text.rfind("\n", 0, at) + 1


def indent_of(text, at):
    start = line_start(text, at)
    return text[start:at] if text[start:at].strip() == "" else ""


def pg_group(name, kind, indent, inner):
    return (f'pg_pin ("{name}") {{\n{indent}{inner}pg_type : {PG_TYPE[kind]};\n'
            f'{indent}{inner}voltage_name : "{name}";\n{indent}}}')


def references(text, name):
    """related_pin or related_*_pin attributes that name NAME."""
    found = []
    for m in re.finditer(r"\b(related_\w*pin)\s*:\s*\"([^\"]*)\"|\b(related_\w*pin)\s*:\s*(\w+)", text):
        attr, value = (m.group(1), m.group(2)) if m.group(1) else (m.group(3), m.group(4))
        if name in value.split():
            found.append(f"{attr} : {value} (line {text.count(chr(10), 0, m.start()) + 1})")
    return found


def supplies_to_pg_pins(text, path, cell, supplies, power, ground):
    """TEXT with the supplies {name: POWER|GROUND} as pg_pin groups of cell CELL and the library's
    voltage_map; returns (text, [what was done, one line each])."""
    if sum(1 for k in supplies.values() if k == "POWER") > 1:
        raise SupplyError(f"the LEF has the power pins {sorted(n for n, k in supplies.items() if k == 'POWER')}: one "
                          "corner voltage covers one supply; name each one's voltage before handing it off")
    library = views.parse_liberty(text, path)
    group = views.liberty_cell(library, cell, path)
    nominal = library.attrs.get("nom_voltage")
    if nominal is not None and abs(float(nominal) - power) > 1e-9:
        raise SupplyError(f"{path}: nom_voltage {nominal} V, the corner's cell libraries {power:g} V: the view was "
                          "written at another corner")
    edits = []  # (start, end, replacement)
    done = []
    members = {g.name: g for g in group.groups if g.kind in ("pin", "bus", "bundle", "pg_pin")}
    first_child = min((g.start for g in group.groups), default=None)
    for name in sorted(supplies):
        kind = supplies[name]
        old = members.get(name)
        if old is not None and old.kind == "pg_pin":
            if old.attrs.get("pg_type") != PG_TYPE[kind]:
                raise SupplyError(f"{path}: pg_pin {name} has pg_type {old.attrs.get('pg_type')}, the LEF USE {kind}")
            done.append(f"{name}: pg_pin {PG_TYPE[kind]} already, kept")
            continue
        if old is not None and old.kind != "pin":
            raise SupplyError(f"{path}: the LEF's supply {name} is a {old.kind} group of cell {cell}")
        named = references(text, name)
        if named:
            raise SupplyError(f"{path}: arcs name the supply {name}: {'; '.join(named[:3])}")
        if old is not None:
            if old.groups:
                raise SupplyError(f"{path}: pin {name}, USE {kind} in the LEF, holds {len(old.groups)} groups "
                                  f"({', '.join(sorted({g.kind for g in old.groups}))})")
            indent = indent_of(text, old.start)
            edits.append((old.start, old.end, pg_group(name, kind, indent, "  ")))
            done.append(f"{name}: pin (direction {old.attrs.get('direction')}, capacitance "
                        f"{old.attrs.get('capacitance')}) made pg_pin {PG_TYPE[kind]}, voltage_name {name}")
        else:
            if first_child is None:
                raise SupplyError(f"{path}: cell {cell} has no group to place pg_pin {name} before")
            at = line_start(text, first_child)
            indent = indent_of(text, first_child)
            edits.append((at, at, indent + pg_group(name, kind, indent, "  ") + "\n"))
            done.append(f"{name}: no pin in the view, pg_pin {PG_TYPE[kind]} added, voltage_name {name}")
    maps = {args[0]: args[1] for kind, args in library.complex if kind == "voltage_map" and len(args) == 2}
    first_group = min((g.start for g in library.groups), default=None)
    added = []
    for name in sorted(supplies):
        volts = power if supplies[name] == "POWER" else ground
        if name in maps:
            if abs(float(maps[name]) - volts) > 1e-9:
                raise SupplyError(f"{path}: voltage_map ({name}, {maps[name]}), the corner's {volts:g} V")
            continue
        added.append(f"voltage_map ({name}, {volts:g});")
    if added:
        at = line_start(text, first_group)
        indent = indent_of(text, first_group)
        edits.append((at, at, "".join(f"{indent}{line}\n" for line in added) + "\n"))
        done.append("library: " + ", ".join(line.rstrip(";") for line in added))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    # the result must read back with the supplies as pg_pin groups and nothing else changed
    ports, pg = views.liberty_ports(views.parse_liberty(text, path), cell, path)
    if any(name in ports for name in supplies) or any(pg.get(n) != PG_TYPE[k] for n, k in supplies.items()):
        raise SupplyError(f"{path}: the rewritten view reads back with pg_pins {pg}")
    return text, done


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True, help="the LEF abstract whose macro names the supplies")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True, help="the asap7 cell libraries of the corner")
    parser.add_argument("--source", required=True, help="the Liberty view as written")
    parser.add_argument("--target", required=True, help="the view to write")
    args = parser.parse_args()
    try:
        supplies = views.lef_supplies(args.lef, args.cell)
        power, ground, source = corner_voltages(args.cell_libs)
        text, done = supplies_to_pg_pins(views.read_text(args.source), args.source, args.cell, supplies, power, ground)
    except (SupplyError, views.ViewError) as error:
        print(f"liberty_supplies: {error}", file=sys.stderr)
        sys.exit(1)
    with open(args.target, "w") as f:
        f.write(text)
    print(f"liberty_supplies: {args.target}: supplies {supplies} from {args.lef}; voltages: {source}")
    for line in done:
        print(f"liberty_supplies:   {line}")


if __name__ == "__main__":
    main()
