"""Prints the figures of the README's targets table from one build folder.

Usage: python3 scripts/release_figures.py BUILD_DIR

BUILD_DIR is the build folder of one `make signoff` (its build/ link). The figures come from what
that invocation wrote, each line naming its file:
- build/signoff/NAME/report.json of d2d_chan, d2d_chan_b, d2d_top and d2d_top_b (figures and
  check items of `signoff run --record`);
- build/d2d_chan/reports/6_3_final_replay_loop.rpt, 4_place.rpt and 6_3_final.rpt (the partition's flow);
- build/d2d_chan_eco/reports/6_routed_eco.rpt and 6_final_vt.rpt (revision B's ECO);
- build/d2d_top/final.v (the top's hold buffers and taps, by instance name and master);
- build/signoff_steps/checks.log and checks-b.log (`make checks`, `make checks-b`).
Only reading is done here; the SLVT share comes from scripts/slvt_share.tcl, run apart.

A file that is missing or a line that is not found stops the script with exit 1 and names it: no
figure is printed as zero or left out.
"""
import json
import os
import re
import sys

CONFIGS = ["d2d_chan", "d2d_chan_b", "d2d_top", "d2d_top_b"]


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"missing file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def find(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"no line /{pattern}/ in {where}")
    return match


def item(report, check, name, where):
    checks = report["checks"]
    if check not in checks:
        raise Missing(f"no check {check} in {where}")
    for entry in checks[check].get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    raise Missing(f"no item {check}/{name} in {where}")


def figure(report, key, where):
    if key not in report["figures"]:
        raise Missing(f"no figure {key} in {where}")
    return report["figures"][key]


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    build = sys.argv[1]
    out = []
    try:
        reports = {}
        for name in CONFIGS:
            path = os.path.join(build, "signoff", name, "report.json")
            reports[name] = json.loads(read(path))
            out.append(f"{name}: {reports[name]['verdict']}, release {reports[name]['release']} ({path})")

        for name in CONFIGS:
            rep, where = reports[name], f"signoff/{name}/report.json"
            f = lambda key: figure(rep, key, where)
            out.append(f"{name}: goodput {f('bench_goodput_permille'):.0f} permille, tx latency "
                       f"{f('bench_tx_latency_cycles'):.0f}, rx latency {f('bench_rx_latency_cycles'):.0f}, "
                       f"NAK to replay {f('bench_nak_replay_cycles'):.0f} cycles")
            out.append(f"{name}: setup {1000 * f('setup_slack_ns'):+.1f} ps, hold {1000 * f('hold_slack_ns'):+.1f} ps, "
                       f"clock slew {f('clock_slew_ps'):.1f} ps, power {f('power_mw'):.2f} mW")
            out.append(f"{name}: IR {item(rep, 'ir', 'drop/VDD', where).split(' (')[0]} VDD, "
                       f"{item(rep, 'ir', 'drop/VSS', where).split(' (')[0]} VSS")
            out.append(f"{name}: lines {f('lines_percent'):.1f}%, branches {f('branches_percent'):.1f}%; mutants "
                       f"{item(rep, 'mutants', 'all', where).split(', ')[1].split(' (')[0]}, control "
                       f"{item(rep, 'mutants', 'control', where).split(', ')[1].split(' (')[0]}")
            out.append(f"{name}: slew SS {item(rep, 'electrical', 'slew/func/SS', where).split('; ')[1]}; "
                       f"FF {item(rep, 'electrical', 'slew/func/FF', where).split('; ')[1]}")
            out.append(f"{name}: cells {f('synth_cells')} at synthesis, {f('logic_cells')} logic, "
                       f"{f('placed_cells')} placed in the final layout; die {f('die_width_um'):.3f} x "
                       f"{f('die_height_um'):.3f} um, {f('die_area_um2'):.0f} um2, utilisation "
                       f"{f('utilisation_pct'):.1f}%")

        chan = os.path.join(build, "d2d_chan", "reports")
        loop = read(os.path.join(chan, "6_3_final_replay_loop.rpt"))
        out.append("d2d_chan: " + find(r"^replay loop worst setup slack .*$", loop, "6_3_final_replay_loop.rpt").group(0))
        placed = read(os.path.join(chan, "4_place.rpt"))
        out.append("d2d_chan: flow placed " + find(r"^cells \d+$", placed, "4_place.rpt").group(0))
        final = read(os.path.join(chan, "6_3_final.rpt"))
        out.append("d2d_chan: flow final " + find(r"^cells \d+$", final, "6_3_final.rpt").group(0))

        eco_dir = os.path.join(build, "d2d_chan_eco", "reports")
        eco = read(os.path.join(eco_dir, "6_routed_eco.rpt"))
        added = find(r"^cells added (\d+)", eco, "6_routed_eco.rpt").group(1)
        moved = find(r"^cells moved (\d+)", eco, "6_routed_eco.rpt").group(1)
        removed = find(r"^cells removed (\d+)", eco, "6_routed_eco.rpt").group(1)
        vt = read(os.path.join(eco_dir, "6_final_vt.rpt"))
        swapped = find(r"^cells swapped to SLVT (\d+)", vt, "6_final_vt.rpt").group(1)
        out.append(f"revision B ECO: {added} added, {moved} moved, {removed} removed, {swapped} swapped to SLVT")
        loop_b = read(os.path.join(eco_dir, "rev_b_result_replay_loop.rpt"))
        out.append("revision B ECO: " + find(r"^replay loop worst setup slack .*$", loop_b,
                                             "rev_b_result_replay_loop.rpt").group(0))

        netlist = read(os.path.join(build, "d2d_top", "final.v"))
        holds = len(re.findall(r"^\s*\w+\s+hold\d+\s*\(", netlist, re.M))
        taps = len(re.findall(r"^\s*TAPCELL\w*\s+\S+\s*\(", netlist, re.M))
        out.append(f"d2d_top: {holds} instances named hold* and {taps} taps in build/d2d_top/final.v")

        for step in ["checks", "checks-b"]:
            log = read(os.path.join(build, "signoff_steps", step + ".log"))
            where = f"signoff_steps/{step}.log"
            for pattern in [r"^boundary (setup|hold) slack .*\((SS|FF) (func|shift)\)$",
                            r"^clk_(link|ring): \d+ registers at (SS|FF), insertion .*$",
                            r"^clk_(link|ring): partition clock pins at (SS|FF) .*$",
                            r"^(VDD|VSS) +[\d.]+% +[\d.]+% +[\d.]+% +[\d.]+%$",
                            r"^(LISTED|MISS) .*$",
                            r"^GUARD BANDS (PASS|FAIL).*$",
                            r"^FLAT TIMING (PASS|FAIL).*$",
                            r"^IR SUM (PASS|FAIL).*$",
                            r"^d2d_chan outline .*$",
                            r"^CHECKS (PASS|FAIL).*$"]:
                lines = [m.group(0) for m in re.finditer(pattern, log, re.M)]
                if not lines and not pattern.startswith("^(LISTED"):
                    raise Missing(f"no line /{pattern}/ in {where}")
                for line in lines:
                    # the clock lines name the latest and earliest register; the figures are ahead
                    out.append(f"{step}: {line.split('; latest')[0]}")
    except Missing as error:
        print("\n".join(out))
        print(f"RELEASE FIGURES FAIL: {error}")
        return 1
    print("\n".join(out))
    print(f"RELEASE FIGURES: {len(out)} lines from {build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
