"""Writes eco/d2d_top_b.json, the top's design description with revision B's partition RTL.

Generated file: eco/d2d_top_b.json is design.json with every RTL file taken from revision B's
patched copy (build/rev_b/rtl, the Makefile's rev_b_rtl), so that the top's bench, coverage and
mutants run on revision B. Run: python3 eco/top_b_design.py (make eco/d2d_top_b.json).
"""
import json
import sys

REV_B_RTL = "build/rev_b/rtl/"


def main() -> int:
    with open("design.json") as source:
        design = json.load(source)
    files = design["files"]
    if not files or not all(path.startswith("rtl/") for path in files):
        print("top_b_design: design.json lists a file outside rtl/", file=sys.stderr)
        return 1
    design["files"] = [REV_B_RTL + path[len("rtl/"):] for path in files]
    with open("eco/d2d_top_b.json", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
