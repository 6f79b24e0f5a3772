#!/usr/bin/env python3
"""Power and cell area by unit from the sign-off's power report of one or more blocks.

Each argument is NAME=INSTANCES[:CORE], where INSTANCES is the sign-off's power/instances.tsv
and CORE the instance that a wrapper top puts the units under. The macros' power is the
specification's figure for each (power.macro_mw of the limits file that --limits names), as
the sign-off counts it, since their Liberty holds none. Cell areas come from the kit's LEFs. Prints a reStructuredText table with each block's power in mW and cell area in um2 by
group, and a lane's mean, and exits 1 if a file is missing or a row cannot be read.
"""
import collections
import csv
import glob
import os
import re
import sys
import tomllib

GROUPS = ['lanes', 'header decoder', 'cumulant engine', 'sequencer', 'input stage', 'east port',
          'west port', 'top level', 'clock tree', 'hold buffers', 'repair buffers', 'spare cells',
          'macros']
UNITS = {'u_header': 'header decoder', 'u_cumulant': 'cumulant engine', 'u_sequencer': 'sequencer',
         'u_input_stage': 'input stage', 'u_east_port': 'east port', 'u_west_port': 'west port'}
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def lef_areas():
    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    areas = {}
    for path in glob.glob(os.path.join(kit, '*.lef')):
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
    if not areas:
        sys.exit(f'power by unit: no LEF sizes under {kit}')
    return areas


def group_of(name, cell, core):
    name = name.replace('\\', '')
    if cell.startswith('fake'):
        return 'macros', None
    if core and name.startswith(core + '.'):
        name = name[len(core) + 1:]
    match = re.match(r'^g_lane\[(\d+)\]\.', name)
    if match:
        return 'lanes', int(match.group(1))
    first = name.split('.')[0]
    if '.' in name and first in UNITS:
        return UNITS[first], None
    if re.match(r'^(clkbuf|clkload|macro_clock_|own_leaf_buffer_)', name):
        return 'clock tree', None
    if name.startswith(('hold', 'eco_hold')):
        return 'hold buffers', None
    if name.startswith('spare_'):
        return 'spare cells', None
    if re.match(r'^(rebuffer|split|remap|input|output|load_slew|max_cap|max_length|wire|fanout)', name):
        return 'repair buffers', None
    return 'top level', None


def main():
    args = sys.argv[1:]
    if len(args) < 3 or args[0] != '--limits':
        sys.exit(__doc__)
    with open(args[1], 'rb') as handle:
        macro_mw = tomllib.load(handle)['power']['macro_mw']
    areas = lef_areas()
    blocks = []
    for arg in args[2:]:
        name, _, rest = arg.partition('=')
        path, _, core = rest.partition(':')
        if not os.path.exists(path):
            sys.exit(f'power by unit: missing {path}')
        power = collections.Counter()
        area = collections.Counter()
        lanes = set()
        for row in csv.DictReader(open(path), delimiter='\t'):
            cell = row['cell']
            if PHYSICAL.match(cell):
                continue
            try:
                total = float(row['total_w'])
            except (KeyError, TypeError, ValueError):
                sys.exit(f'power by unit: unreadable row {row} in {path}')
            if cell not in areas:
                sys.exit(f'power by unit: no LEF size for {cell}')
            group, lane = group_of(row['instance'], cell, core)
            if group == 'macros':
                if cell not in macro_mw:
                    sys.exit(f'power by unit: no power figure for macro {cell}')
                total += macro_mw[cell] / 1e3
            if lane is not None:
                lanes.add(lane)
            power[group] += total * 1e3
            area[group] += areas[cell]
        blocks.append((name, power, area, len(lanes)))
        print(f'power by unit: {name}: {sum(power.values()):.2f} mW, '
              f'{sum(v for g, v in area.items() if g != "macros"):.1f} um2 of cells, {len(lanes)} lanes',
              file=sys.stderr)

    header = ['Group'] + [f'{n} {q}' for n, _, _, _ in blocks for q in ('mW', 'um2')]
    rows = []
    for group in GROUPS:
        row = [group]
        for _, power, area, _ in blocks:
            row += [f'{power[group]:.2f}', f'{area[group]:.1f}' if group != 'macros' else '']
        rows.append(row)
    row = ['a lane (mean)']
    for _, power, area, count in blocks:
        row += [f'{power["lanes"] / count:.3f}', f'{area["lanes"] / count:.1f}']
    rows.append(row)
    row = ['total']
    for _, power, area, _ in blocks:
        row += [f'{sum(power.values()):.2f}', f'{sum(v for g, v in area.items() if g != "macros"):.1f}']
    rows.append(row)
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    print(rule)
    print('  '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print('  '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())
