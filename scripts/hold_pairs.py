#!/usr/bin/env python3
# Hold buffers and hold paths of layouts side by side

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402
import hold_causes  # noqa: E402

STAGES = ('cts', 'route', 'eco')
MODES = {'scan shift': 'shift', 'scan enable': 'shift', 'scan out': 'shift', 'functional': 'func',
         'macro pins': 'func', 'mixed': 'both'}


def fail(message):
    print(f'hold pairs: {message}', file=sys.stderr)
    sys.exit(1)


def labelled(text):
    label, sep, path = text.partition('=')
    if not sep or not label or not path:
        fail(f'{text} is not LABEL=PATH')
    return label, path


def group_of(name):
    """A pin name with its bit indices, register suffix and gate number taken out."""
    name = re.sub(r'\[\d+\]', '[*]', name.replace('\\', ''))
    name = re.sub(r'\$[^/]*', '', name)
    return re.sub(r'\b_\d+_/', '_gate_/', name)


def hold_names(def_path):
    names = set()
    inside = False
    for line in open(def_path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'^\s*-\s+(hold\d+)\s', line)
            if match:
                names.add(match.group(1))
    if not inside:
        fail(f'no COMPONENTS in {def_path}')
    return names


def read_layout(results):
    """Each hold buffer of a routed layout with its stage, class, unit and chain ends."""
    paths = {name: os.path.join(results, name) for name in ('6_final.v', '4_cts.def', '5_route.def')}
    for path in paths.values():
        if not os.path.exists(path):
            fail(f'missing input {path}')
    print(f'hold pairs: reading {paths["6_final.v"]}', file=sys.stderr)
    masters, pins, outputs = hold_causes.read_netlist(paths['6_final.v'])
    classes = hold_causes.classify_buffers(masters, pins, outputs)
    if not classes:
        fail(f'no hold buffer in {paths["6_final.v"]}')
    tree, route = hold_names(paths['4_cts.def']), hold_names(paths['5_route.def'])

    loads = collections.defaultdict(list)
    output_net = {}
    for name, conns in pins.items():
        for pin, net in conns.items():
            if pin in ('Y', 'QN', 'Q', 'GCLK') or (masters[name] in hold_buffers.MACROS and pin.startswith('rd_out')):
                if name.startswith(hold_buffers.HOLD_PREFIXES) and pin == 'Y':
                    output_net[name] = net
                continue
            loads[net].append(f'{name}/{pin}')

    def ends(buffer):
        found = []
        for load in loads.get(output_net[buffer], []):
            inst = load.rpartition('/')[0]
            found += ends(inst) if inst.startswith(hold_buffers.HOLD_PREFIXES) else [load]
        return found or [f'port {output_net[buffer]}']

    buffers = {}
    for buffer, (cls, unit) in classes.items():
        if buffer.startswith('eco_hold'):
            stage = 'eco'
        elif buffer in tree:
            stage = 'cts'
        elif buffer in route:
            stage = 'route'
        else:
            fail(f'{buffer} is in neither stage DEF nor named by the ECO stage')
        buffers[buffer] = {'stage': stage, 'class': cls, 'mode': MODES[cls], 'unit': unit,
                           'ends': sorted({group_of(e) for e in ends(buffer)})}
    return buffers


def read_paths(path):
    if not os.path.exists(path):
        fail(f'missing input {path}')
    lines = open(path).read().splitlines()
    match = re.match(r'^# registers (\d+) mean ([\d.]+)', lines[0]) if lines else None
    if not match or len(lines) < 3:
        fail(f'{path} has no register summary or no paths')
    header = lines[1].split('\t')
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split('\t')
        if len(fields) != len(header):
            fail(f'{path} line {number} has {len(fields)} fields, not {len(header)}')
        row = dict(zip(header, fields))
        for key in ('slack', 'library_hold', 'launch_clock', 'capture_clock', 'crpr', 'data_delay', 'hold_delay',
                    'launch_mid', 'capture_mid'):
            row[key] = float(row[key]) if row[key] else None
        row['hold_buffers'] = int(row['hold_buffers'])
        rows[row['end']] = row
    return float(match.group(2)), rows


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def mean(values):
    values = [v for v in values if v is not None]
    return f'{statistics.mean(values):.1f}' if values else ''


def main():
    parser = argparse.ArgumentParser(description='Compare the hold buffers of routed layouts by unit, mode and '
                                     'stage, and the hold paths into chosen endpoints (scripts/hold_pairs.tcl).')
    parser.add_argument('layouts', nargs='+', metavar='LABEL=RESULTS',
                        help='results folder with 6_final.v, 4_cts.def and 5_route.def')
    parser.add_argument('--unit', default='u_sequencer', help='unit whose buffers are listed by chain end')
    parser.add_argument('--paths', action='append', default=[], metavar='LABEL=PATHS',
                        help='paths.tsv written by scripts/hold_pairs.tcl')
    parser.add_argument('--margin', type=float, default=5.0, help='hold margin of the repair, in ps')
    parser.add_argument('--select', help='also sum up the timed endpoints whose names match this expression')
    parser.add_argument('--rows', type=int, default=12)
    args = parser.parse_args()

    layouts = [labelled(text) for text in args.layouts]
    found = {label: read_layout(results) for label, results in layouts}

    # Buffers by unit, mode and stage
    counts = {label: collections.Counter((b['unit'], b['mode'], b['stage']) for b in buffers.values())
              for label, buffers in found.items()}
    keys = sorted({(unit, mode) for counter in counts.values() for unit, mode, _ in counter},
                  key=lambda key: (-sum(counts[layouts[-1][0]][(*key, s)] for s in STAGES), key))
    header = ['Unit', 'Mode'] + [f'{label} {stage}' for label in found for stage in STAGES + ('total',)]
    rows = []
    for unit, mode in keys + [('total', '')]:
        row = [unit, mode]
        for label, counter in counts.items():
            cells = [sum(v for (u, m, s), v in counter.items() if s == stage and (unit == 'total' or (u, m) == (unit, mode)))
                     for stage in STAGES]
            row += cells + [sum(cells)]
        rows.append(row)
    print('Hold buffers by unit, mode and stage\n')
    print(table(header, rows))

    # Buffers of one unit by the ends of their chains
    ends = {label: collections.Counter((b['mode'], b['stage'], ' + '.join(b['ends'])) for b in buffers.values()
                                       if b['unit'] == args.unit)
            for label, buffers in found.items()}
    keys = sorted(set().union(*ends.values()), key=lambda key: (-sum(c[key] for c in ends.values()), key))
    rows = [[f'``{end}``', mode, stage] + [ends[label][(mode, stage, end)] for label in found]
            for mode, stage, end in keys[:args.rows]]
    print(f'\nHold buffers of {args.unit} by chain end ({min(len(keys), args.rows)} of {len(keys)} rows)\n')
    print(table(['Chain end', 'Mode', 'Stage'] + list(found), rows))

    if not args.paths:
        return 0

    # Worst hold paths into the endpoints, by endpoint group
    timed = [(label, *read_paths(path)) for label, path in (labelled(text) for text in args.paths)]
    common = set.intersection(*(set(timing) for _, _, timing in timed))
    if not common:
        fail('the paths files share no endpoint')
    groups = collections.defaultdict(list)
    for end in sorted(common):
        groups[group_of(end)].append(end)
    first = timed[0][2]

    def summary(name, members):
        rows = []
        for label, register_mean, timing in timed:
            picked = [timing[end] for end in members]
            skews = [r['capture_clock'] - r['crpr'] - r['launch_clock'] for r in picked]
            nominal = [r['capture_mid'] - r['launch_mid'] if None not in (r['capture_mid'], r['launch_mid']) else None
                       for r in picked]
            unpadded = [r['slack'] - r['hold_delay'] for r in picked]
            rows.append([name, len(members), label,
                         sum(1 for end, r in zip(members, picked) if r['start'] == first[end]['start']),
                         sum(r['hold_buffers'] for r in picked), sum(1 for r in picked if r['hold_buffers']),
                         mean(r['launch_mid'] - register_mean if r['launch_mid'] is not None else None for r in picked),
                         mean(r['capture_mid'] - register_mean if r['capture_mid'] is not None else None for r in picked),
                         mean(nominal), mean(s - n if n is not None else None for s, n in zip(skews, nominal)),
                         mean(r['data_delay'] - r['hold_delay'] for r in picked), mean(unpadded),
                         sum(1 for u in unpadded if u < args.margin)])
        return rows

    rows = []
    for group, members in groups.items():
        if any(timing[end]['hold_buffers'] for _, _, timing in timed for end in members):
            rows += summary(f'``{group}``', members)
    if args.select:
        picked = [end for end in sorted(common) if re.search(args.select, end)]
        if not picked:
            fail(f'no endpoint matches {args.select}')
        rows += summary(f'matching ``{args.select}``', picked)
    print('\nWorst hold paths at the fast corner by endpoint group (ps, means; launch and capture are the mid '
          'clock arrivals against the mean register arrival)\n')
    print(table(['Endpoints', 'Count', 'Layout', 'Same start', 'Buffers', 'Buffered', 'Launch', 'Capture',
                 'Nominal skew', 'Derate', 'Data path', 'Slack w/o buffers', f'Under {args.margin:g} ps'], rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
