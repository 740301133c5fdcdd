"""Checks that sign-off reports were made from the sources of one checkout.

Usage: python3 scripts/release_provenance.py CHECKOUT REPORT_JSON...

For each report.json that `signoff run` wrote, every input it lists outside build/ (RTL, SDC,
benches, design descriptions) is hashed (sha256) in CHECKOUT and compared with the report's hash.
One line per report; "PROVENANCE PASS" at the end, or "PROVENANCE FAIL: N" and exit 1 when any
input differs or is missing. Built files (build/...) are not compared: the release record gives the
run that made them.
"""
import hashlib
import json
import os
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: release_provenance.py CHECKOUT REPORT_JSON...")
        return 1
    root = sys.argv[1]
    bad = 0
    for report in sys.argv[2:]:
        data = json.load(open(report))
        same = 0
        for path, digest in data["inputs"].items():
            if path.startswith("build/") or os.path.isabs(path):
                continue
            full = os.path.join(root, path)
            if not os.path.exists(full):
                print(f"MISSING {path} ({report})")
                bad += 1
            elif hashlib.sha256(open(full, "rb").read()).hexdigest() != digest:
                print(f"DIFFERS {path} ({report})")
                bad += 1
            else:
                same += 1
        print(f"{report}: {data['name']} {data['verdict']}, release {data['release']}: "
              f"{same} source inputs equal to {root}")
    print("PROVENANCE PASS" if bad == 0 else f"PROVENANCE FAIL: {bad}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
