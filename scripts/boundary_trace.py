#!/usr/bin/env python3
"""The terms of a boundary check, flat against the partition alone: reads the reports that
scripts/boundary_trace.tcl writes (report_checks with the clock paths expanded) and prints, for each
path, the reference arrival, the port budget, the top's part of the data path (the port's driver or
the top's buffers and wire, and apart from it the top's hold buffers), the partition's input buffer, its hold buffers and its logic, the
capture clock's arrival, the uncertainty, the library check and the slack, in ps. The terms add up
to the slack; a report whose terms do not is an error, as is a report this script cannot read.

usage: boundary_trace.py REPORT... (each REPORT is one TRACE_OUT of boundary_trace.tcl)
"""
import re
import sys

LINE = re.compile(r'^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)')
TERMS = ['reference', 'budget', 'top', 'top hold buffers', 'input buffer', 'hold buffers', 'logic', 'capture clock',
         'uncertainty', 'library', 'slack']


def category(name, partition_prefix):
    """top, top hold buffers, input buffer, hold buffers or logic, from a pin's full name"""
    local = name
    inst = local.rsplit('/', 1)[0] if '/' in local else local
    leaf = inst.rsplit('/', 1)[-1]
    if partition_prefix is not None:
        if not name.startswith(partition_prefix):
            return 'top hold buffers' if re.fullmatch(r'hold\d+', leaf) else 'top'
        local = name[len(partition_prefix):]
    if re.fullmatch(r'input\d+', leaf):
        return 'input buffer'
    if re.fullmatch(r'hold\d+', leaf):
        return 'hold buffers'
    return 'logic'


def parse(text, title):
    lines = text.splitlines()
    head = title.split()
    level, corner, kind = head[1], head[2], head[3]
    prefix = None
    if level == 'flat':
        match = re.match(r'(gen_chan\[\d+\]\.u_chan/)', head[4])
        if not match:
            raise ValueError(f'{title}: no partition instance in the input pin')
        prefix = match.group(1)
    terms = dict.fromkeys(TERMS, 0.0)
    state = 'launch'
    last_pin_time = None
    previous = None
    period = 0.0
    for line in lines:
        stripped = line.strip()
        if 'input external delay' in stripped:
            parts = stripped.split()
            terms['reference'] = last_pin_time
            terms['budget'] = float(parts[0])
            state = 'data'
            previous = 'top'
            continue
        if stripped.endswith('data arrival time') and state == 'data':
            state = 'capture'
            continue
        if state == 'capture' and 'clock clk_link (rise edge)' in stripped:
            period = float(stripped.split()[0])
            continue
        if state == 'capture' and stripped.endswith('clock uncertainty'):
            terms['uncertainty'] = float(stripped.split()[0])
            terms['capture clock'] = last_pin_time - period
            continue
        if state == 'capture' and 'library' in stripped and 'time' in stripped:
            terms['library'] = float(stripped.split()[0])
            state = 'required'
            continue
        if stripped.endswith('(MET)') or stripped.endswith('(VIOLATED)'):
            terms['slack'] = float(stripped.split()[0])
            state = 'done'
            continue
        match = LINE.match(line)
        if not match:
            continue
        delay, time, name = float(match.group(3)), float(match.group(4)), match.group(6)
        if state in ('launch', 'capture'):
            last_pin_time = time
            continue
        if state == 'data':
            if name.endswith('(in)') or match.group(7) == 'in':
                terms['top'] += delay
                previous = 'top'
                continue
            pin = name.rsplit('/', 1)[-1]
            here = category(name, prefix)
            # a cell's output carries the cell's delay; an input pin the wire from the driver before it
            if pin in ('Y', 'Q', 'QN', 'GCLK', 'CON', 'SN'):
                terms[here] += delay
                previous = here
            else:
                # the wire into a hold buffer at the top is the top's wire
                terms['top' if previous == 'top hold buffers' else previous] += delay
    if state != 'done':
        raise ValueError(f'{title}: the report ended before its slack')
    # check: slack = required - arrival
    data = terms['top'] + terms['top hold buffers'] + terms['input buffer'] + terms['hold buffers'] + terms['logic']
    if kind == 'max':
        computed = period + terms['capture clock'] + terms['uncertainty'] + terms['library'] \
            - (terms['reference'] + terms['budget'] + data)
    else:
        computed = (terms['reference'] + terms['budget'] + data) \
            - (terms['capture clock'] + terms['uncertainty'] + terms['library'])
    if abs(computed - terms['slack']) > 0.05:
        raise ValueError(f'{title}: terms give {computed:.2f} ps, the report {terms["slack"]:.2f} ps')
    return level, corner, kind, head[4], head[5], terms


def main(paths):
    rows = []
    for path in paths:
        text = open(path).read()
        blocks = re.split(r'^(TRACE .*)$', text, flags=re.M)
        if len(blocks) < 3:
            raise SystemExit(f'boundary_trace: {path} holds no TRACE block')
        for title, body in zip(blocks[1::2], blocks[2::2]):
            rows.append(parse(body, title))
    for level, corner, kind, start, end, terms in rows:
        check = 'setup' if kind == 'max' else 'hold'
        print(f'{level} {corner} {check}: {start} -> {end}')
        print('  ' + ', '.join(f'{name} {terms[name]:.1f}' for name in TERMS))


if __name__ == '__main__':
    try:
        main(sys.argv[1:])
    except (ValueError, OSError) as error:
        raise SystemExit(f'boundary_trace: {error}')
