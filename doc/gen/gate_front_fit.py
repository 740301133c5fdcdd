#!/usr/bin/env python3
"""The error log's clock gates on the estimate against the extraction: reads two tables of
doc/gen/gate_means.tcl (lines '{gate} mean earliest latest count'; # lines are comments), the
estimate's (STAGE=cts) and the extraction's (STAGE=final), fits extraction = a * estimate + b over the
gates, and prints a, b, the residuals' standard deviation and each gate's offset from the median on
both, in ps. flow/d2d_top/cts.tcl takes a as gate_front_scale.

usage: gate_front_fit.py ESTIMATE EXTRACTION
"""
import re
import statistics
import sys


def read(path):
    means = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        match = re.match(r'\{(\S+)\}\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+\d+$', line.strip())
        if not match:
            raise SystemExit(f'gate_front_fit: {path}: unread line: {line.strip()}')
        means[match.group(1)] = float(match.group(2))
    if len(means) < 2:
        raise SystemExit(f'gate_front_fit: {path}: fewer than two gates')
    return means


def main(estimate_path, extraction_path):
    estimate = read(estimate_path)
    extraction = read(extraction_path)
    if set(estimate) != set(extraction):
        raise SystemExit('gate_front_fit: the two tables name different gates')
    gates = sorted(estimate, key=lambda gate: estimate[gate])
    xs = [estimate[gate] for gate in gates]
    ys = [extraction[gate] for gate in gates]
    mean_x, mean_y = statistics.mean(xs), statistics.mean(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    offset = mean_y - slope * mean_x
    residual = statistics.pstdev([y - (slope * x + offset) for x, y in zip(xs, ys)])
    print(f'fit over {len(gates)} gates: extraction = {slope:.2f} * estimate {offset:+.1f} ps, residuals {residual:.1f} ps')
    median_x, median_y = statistics.median(xs), statistics.median(ys)
    print('gate\testimate_offset_ps\textraction_offset_ps')
    for gate, x, y in zip(gates, xs, ys):
        print(f'{gate}\t{x - median_x:+.1f}\t{y - median_y:+.1f}')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
