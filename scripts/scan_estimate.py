#!/usr/bin/env python3
# Scan order estimate
import argparse
import collections
import csv
import re
import statistics
import sys


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return values[0], pick(0.05), statistics.median(values), values[-1]


def main():
    parser = argparse.ArgumentParser(description="Estimate the scan shift hold buffers that chains "
                                     "ordered by clock leaf need, from a routed layout's scan links.")
    parser.add_argument('--links', required=True, help='scan_links.tsv of the layout')
    parser.add_argument('--holds', required=True, help='hold buffer list of scripts/hold_buffers.py --list')
    parser.add_argument('--power', required=True, help="the sign-off's power/instances.tsv of the layout")
    parser.add_argument('--lefs', nargs='+', required=True)
    parser.add_argument('--margin', type=float, required=True, help='hold repair margin, ps')
    options = parser.parse_args()

    links = read_tsv(options.links)
    holds = read_tsv(options.holds)
    power = {row['instance']: float(row['total_w']) for row in read_tsv(options.power)}
    areas = cell_areas(options.lefs)
    if not links or not holds or not power:
        sys.exit('scan estimate: FAIL, an input is empty')
    print(f'scan estimate: {len(links)} scan flops, {len(holds)} hold buffers', file=sys.stderr)

    # Group the flops by clock leaf
    flops = {row['flop']: row for row in links}
    leaves = collections.defaultdict(list)
    for row in links:
        leaves[row['leaf']].append(row)
    sizes = [len(members) for members in leaves.values()]
    arrival = {leaf: statistics.mean(float(r['clock_min_ps']) for r in members) for leaf, members in leaves.items()}

    # Sort the links by the leaves of their two ends
    kinds = collections.defaultdict(lambda: [0, 0])
    same_clean, cross = [], []
    for row in links:
        source = flops.get(row['source'])
        buffers = int(row['hold_buffers'])
        if source is None:
            kind = 'from a port'
        elif source['leaf'] == row['leaf']:
            kind = 'within one leaf'
            if buffers == 0:
                same_clean.append(float(row['si_slack_ps']))
        else:
            kind = 'between leaves'
            skew = float(row['clock_min_ps']) - float(source['clock_min_ps'])
            cross.append((skew, buffers, source['parent'] == row['parent']))
        kinds[kind][0] += 1
        kinds[kind][1] += buffers

    # Sum the shift buffers' area and power
    shift_classes = ('scan shift', 'scan enable', 'scan out')
    shift = [row for row in holds if row['class'] in shift_classes]
    missing = [row['buffer'] for row in shift if row['buffer'] not in power or row['master'] not in areas]
    if missing:
        sys.exit(f'scan estimate: FAIL, no power or area for {len(missing)} buffers, such as {missing[0]}')
    area = sum(areas[row['master']] for row in shift)
    watts = sum(power[row['buffer']] for row in shift)

    print('Clock leaves')
    print(f'  leaves {len(leaves)}, flops per leaf min {min(sizes)} median {statistics.median(sizes)} '
          f'max {max(sizes)}')
    print(f'  mean leaf arrival at FF (early) {min(arrival.values()):.1f} to {max(arrival.values()):.1f} ps, '
          f'spread {max(arrival.values()) - min(arrival.values()):.1f} ps')
    print('Links (count, hold buffers)')
    for kind, (count, buffers) in sorted(kinds.items()):
        print(f'  {kind:16s} {count:6d} {buffers:6d}')
    low, p5, median, high = quantiles(same_clean)
    print(f'  hold slack of unbuffered links within one leaf: min {low:.1f} ps, 5th percentile {p5:.1f} ps, '
          f'median {median:.1f} ps, max {high:.1f} ps')
    under = sum(1 for value in same_clean if value < options.margin)
    print(f'  unbuffered links within one leaf below the {options.margin:g} ps margin: {under}')
    bands = [(-1e9, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 20), (20, 1e9)]
    print('  links between leaves by capture minus launch arrival '
          '(count and hold buffers, between sibling leaves and others)')
    for low_edge, high_edge in bands:
        label = f'{max(low_edge, -999):g} to {min(high_edge, 999):g} ps'
        cells = []
        for sibling in (True, False):
            members = [b for s, b, same in cross if low_edge <= s < high_edge and same == sibling]
            cells.append(f'{len(members):6d} {sum(members):6d}')
        print(f'    {label:18s} ' + '   '.join(cells))
    groups = collections.defaultdict(list)
    for leaf, members in leaves.items():
        groups[members[0]['parent']].append(arrival[leaf])
    spreads = [max(values) - min(values) for values in groups.values()]
    print(f'  parents of the leaves: {len(groups)}, leaves per parent median '
          f'{statistics.median(len(v) for v in groups.values())}, leaf arrival spread under one parent '
          f'median {statistics.median(spreads):.1f} ps, max {max(spreads):.1f} ps')
    print('Shift mode hold buffers')
    print(f'  {len(shift)} buffers, {area:.1f} um2, {watts * 1e3:.3f} mW at the sign-off power corner')
    return 0


if __name__ == '__main__':
    sys.exit(main())
