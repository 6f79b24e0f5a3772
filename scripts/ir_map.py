#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE_HEADER = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
POWER_COLUMNS = ('instance', 'cell', 'total_w')
STRAP_LAYERS = ('M5', 'M6', 'M7', 'M8', 'M9')
NUMBER = r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?'


class InputError(Exception):
    pass


def progress(text):
    print(f'-- {text}', file=sys.stderr, flush=True)


def plain(name):
    return name.replace('\\', '')


def unit_of(name):
    """The unit is the first component of the flattened name. Cells that the flow
    added at the top carry no unit, so they are grouped by the stem of their name."""
    if '.' in name:
        return name.split('.', 1)[0]
    stem = re.match(r'[A-Za-z]+(?:_[A-Za-z]+)*', name)
    return 'top:' + (stem.group(0) if stem else 'synthesized')


def need(path):
    if not path.is_file():
        raise InputError(f'{path}: missing')
    if path.stat().st_size == 0:
        raise InputError(f'{path}: empty')
    return path


# Layout

def read_def(path):
    progress(f'reading {path}')
    units = None
    die = None
    components = {}
    straps = defaultdict(lambda: defaultdict(list))
    section = None
    net = None
    statement = ''
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f'{path}:{number}'
            if section == 'NETS':
                if text.startswith('END NETS'):
                    section = None
                continue
            if section is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = int(text.split()[3])
                elif text.startswith('DIEAREA'):
                    values = [int(v) for v in re.findall(r'-?\d+', text)]
                    if len(values) != 4:
                        raise InputError(f'{where}: unparsed die area: {text}')
                    die = values
                elif re.match(r'(COMPONENTS|SPECIALNETS|NETS) \d+ ;', text):
                    section = text.split()[0]
                continue
            if text.startswith(f'END {section}'):
                if statement:
                    raise InputError(f'{where}: statement left open: {statement[:80]}')
                section = None
                continue

            # Components, one statement each
            if section == 'COMPONENTS':
                statement = f'{statement} {text}'.strip()
                if not statement.endswith(';'):
                    continue
                match = re.match(r'- (\S+) (\S+)(.*);$', statement)
                if not match:
                    raise InputError(f'{where}: unparsed component: {statement[:80]}')
                place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
                origin = (int(place.group(1)), int(place.group(2))) if place else None
                components[plain(match.group(1))] = (match.group(2), origin)
                statement = ''
                continue

            # Supply wires, by net and layer
            if text.startswith('- '):
                net = text.split()[1]
            elif re.match(r'(\+ ROUTED|\+ FIXED|\+ COVER|NEW) ', text):
                wire = re.match(r'(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+) (\d+)(.*)', text)
                if not wire or net is None:
                    raise InputError(f'{where}: unparsed supply wire: {text[:80]}')
                layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
                points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', rest)
                if width == 0 or len(points) != 2 or 'SHAPE STRIPE' not in rest:
                    continue
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2 = x1 if points[1][0] == '*' else int(points[1][0])
                y2 = y1 if points[1][1] == '*' else int(points[1][1])
                half = width / 2
                straps[net][layer].append((min(x1, x2) - half, min(y1, y2) - half,
                                           max(x1, x2) + half, max(y1, y2) + half))
            elif not (text.startswith('+ ') or text == ';'):
                raise InputError(f'{where}: unparsed line in {section}: {text[:80]}')
    if units is None or die is None:
        raise InputError(f'{path}: no UNITS or DIEAREA')
    if not components:
        raise InputError(f'{path}: no components')
    scale = 1.0 / units
    die = [v * scale for v in die]
    straps = {net: {layer: [tuple(v * scale for v in box) for box in boxes]
                    for layer, boxes in layers.items()} for net, layers in straps.items()}
    progress(f'{len(components)} components, die {die[2]:.3f} x {die[3]:.3f} um, '
             f'supply nets {", ".join(sorted(straps)) or "none"}')
    return units, die, components, straps


# Sign-off's IR run

def read_run_script(path, units):
    progress(f'reading {path}')
    text = open(need(path)).read()
    volts = re.search(r'set ::so::volts "(' + NUMBER + ')"', text)
    net = re.search(r'set ::so::net "(\S+)"', text)
    sources = re.search(r'set ::so::sources \[list (.*)\]\n', text)
    watts = re.search(r'set ::so::watts \[list (.*?)\]\n', text, re.S)
    if not (volts and net and sources and watts):
        raise InputError(f'{path}: no net, supply, sources or power list')
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes:
        raise InputError(f'{path}: unparsed source list')
    sources = [(layer, tuple(int(v) / units for v in box)) for layer, *box in boxes]
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if not tokens or len(tokens) % 2:
        raise InputError(f'{path}: unparsed power list')
    power = {}
    for name, value in zip(tokens[0::2], tokens[1::2]):
        try:
            power[plain(name)] = float(value)
        except ValueError:
            raise InputError(f'{path}: unparsed power {value!r} of {name}')
    return net.group(1), float(volts.group(1)), sources, power


def read_log(path):
    progress(f'reading {path}')
    fields = {}
    for line in open(need(path)):
        match = re.match(r'(Supply voltage|Worstcase IR drop|Percentage drop|Total power)\s*:\s*(' + NUMBER + ')', line)
        if match:
            fields[match.group(1)] = float(match.group(2))
    missing = {'Supply voltage', 'Worstcase IR drop', 'Percentage drop', 'Total power'} - set(fields)
    if missing:
        raise InputError(f'{path}: no {", ".join(sorted(missing))} (did the run finish?)')
    return fields


def read_voltages(path):
    progress(f'reading {path}')
    nodes = {}
    with open(need(path), newline='') as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f'{path}:1: unexpected header {header}')
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f'{path}:{number}: {len(row)} fields, 6 expected: {",".join(row)[:80]}')
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed number: {",".join(row)[:80]}')
            nodes[plain(row[0])] = (x, y, volts)
    if not nodes:
        raise InputError(f'{path}: no rows')
    progress(f'{len(nodes)} instance nodes')
    return nodes


def read_power(path):
    progress(f'reading {path}')
    power = {}
    with open(need(path), newline='') as handle:
        rows = csv.reader(handle, delimiter='\t')
        header = next(rows, None)
        if header is None or not all(column in header for column in POWER_COLUMNS):
            raise InputError(f'{path}:1: no columns {", ".join(POWER_COLUMNS)}')
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise InputError(f'{path}:{number}: {len(row)} fields, {len(header)} expected')
            try:
                power[row[index[0]]] = (row[index[1]], float(row[index[2]]))
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed power {row[index[2]]!r}')
    if not power:
        raise InputError(f'{path}: no rows')
    return power


# Geometry

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def nearest(x, y, boxes):
    return min(((box_distance(x, y, box), box) for box in boxes), default=(None, None))


# What feeds one point

def describe(x, y, net, args, sources, straps, nodes, fed, components):
    # Measure how far the feed is
    distance, box = nearest(x, y, [box for _, box in sources])
    print(f'  nearest source   {distance:.3f} um, {sources[0][0]} x {box[0]:.3f} to {box[2]:.3f}, '
          f'y {box[1]:.3f} to {box[3]:.3f} ({len(sources)} sources)')
    for layer in STRAP_LAYERS:
        distance, box = nearest(x, y, straps.get(net, {}).get(layer, []))
        if distance is None:
            print(f'  nearest {layer} strap  none in the DEF')
        else:
            print(f'  nearest {layer} strap  {distance:.3f} um, x {box[0]:.3f} to {box[2]:.3f}, '
                  f'y {box[1]:.3f} to {box[3]:.3f}')

    # Sum the power around it
    for radius in args.radius:
        near = [instance for instance, (px, py, _) in nodes.items()
                if math.hypot(px - x, py - y) <= radius and fed.get(instance, 0.0) > 0]
        if not near:
            print(f'  within {radius:g} um    no powered instance')
            continue
        by_unit = defaultdict(lambda: [0, 0.0])
        for instance in near:
            by_unit[unit_of(instance)][0] += 1
            by_unit[unit_of(instance)][1] += fed[instance]
        power = sum(fed[instance] for instance in near)
        print(f'  within {radius:g} um    {power * 1e3:.3f} mW over {len(near)} instances, '
              f'{1e3 * power / (math.pi * radius * radius) * 1e3:.2f} mW per 1000 um2')
        for unit, (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1])[:args.units]:
            print(f'    {unit:32s} {watts * 1e3:8.3f} mW  {count:5d} cells')
        for instance in sorted(near, key=lambda i: -fed[i])[:args.cells]:
            px, py, _ = nodes[instance]
            print(f'    top cell {fed[instance] * 1e3:7.3f} mW  {components[instance][0]:24s} '
                  f'{math.hypot(px - x, py - y):5.1f} um  {instance}')


# Report of one net

def report_net(net, args, die, units, components, straps, cells):
    ir = args.signoff / 'ir'
    name, volts, sources, fed = read_run_script(ir / f'{net}.tcl', units)
    if name != net:
        raise InputError(f'{ir / net}.tcl: analyses net {name}, not {net}')
    log = read_log(ir / f'{net}.log')
    nodes = read_voltages(ir / f'{net}.voltage.csv')

    # Check the tables against each other
    unknown = [instance for instance in nodes if instance not in components]
    if unknown:
        raise InputError(f'{net}: {len(unknown)} instances of the voltage table are not in the DEF, first {unknown[0]}')
    unplaced = [instance for instance in fed if fed[instance] > 0 and instance not in nodes]
    if unplaced:
        raise InputError(f'{net}: {len(unplaced)} powered instances have no node, first {unplaced[0]}')
    missing = [instance for instance in fed if instance not in cells]
    if missing:
        raise InputError(f'{net}: {len(missing)} instances of the IR run are not in power/instances.tsv, first {missing[0]}')
    added = {instance: fed[instance] - cells[instance][1] for instance in fed
             if abs(fed[instance] - cells[instance][1]) > 1e-12}
    total = sum(fed.values())
    if abs(total - log['Total power']) > 0.01 * log['Total power']:
        raise InputError(f'{net}: the IR run was fed {total * 1e3:.3f} mW, its log says {log["Total power"] * 1e3:.3f} mW')

    # Find the worst node
    ground = log['Supply voltage'] == 0.0
    drops = {instance: (volts - value if not ground else value) for instance, (_, _, value) in nodes.items()}
    # Prefer a powered cell among nodes of equal drop
    worst_instance = max(drops, key=lambda i: (drops[i], fed.get(i, 0.0) > 0))
    worst = drops[worst_instance]
    if abs(worst - log['Worstcase IR drop']) > 0.006 * log['Worstcase IR drop'] + 1e-6:
        raise InputError(f'{net}: worst drop {worst * 1e3:.3f} mV in the voltage table, '
                         f'{log["Worstcase IR drop"] * 1e3:.3f} mV in the log')
    x, y, _ = nodes[worst_instance]
    mean = sum(drops.values()) / len(drops)

    print(f'\n{net}')
    print(f'  worst drop       {worst * 1e3:.3f} mV, {100 * worst / volts:.4f}% of {volts} V '
          f'(log: {log["Percentage drop"]:.2f}%), mean {mean * 1e3:.3f} mV')
    print(f'  at               ({x:.3f}, {y:.3f}) um, {worst_instance} ({components[worst_instance][0]}), '
          f'unit {unit_of(worst_instance)}')
    for instance in sorted(drops, key=drops.get, reverse=True)[1:5]:
        print(f'  next             {drops[instance] * 1e3:.3f} mV at ({nodes[instance][0]:.3f}, '
              f'{nodes[instance][1]:.3f}) {instance}')
    print(f'  power fed        {total * 1e3:.3f} mW over {sum(1 for v in fed.values() if v > 0)} instances; '
          f'{len(added)} carry {sum(added.values()) * 1e3:.3f} mW more than power/instances.tsv')

    describe(x, y, net, args, sources, straps, nodes, fed, components)
    for px, py in args.at:
        probe = min(nodes, key=lambda i: math.hypot(nodes[i][0] - px, nodes[i][1] - py))
        print(f'  at ({px:g}, {py:g}) um  {drops[probe] * 1e3:.3f} mV, nearest node {probe} '
              f'({nodes[probe][0]:.3f}, {nodes[probe][1]:.3f})')
        describe(px, py, net, args, sources, straps, nodes, fed, components)

    # Map the drop over the die
    columns, rows = args.grid
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    tiles = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (px, py, _) in nodes.items():
        tile = tiles[(min(int((px - die[0]) / width), columns - 1), min(int((py - die[1]) / height), rows - 1))]
        tile[0] += 1
        tile[1] += drops[instance]
        tile[2] = max(tile[2], drops[instance])
        tile[3] += fed.get(instance, 0.0)
    print(f'  map, {columns} x {rows} tiles of {width:.1f} x {height:.1f} um, top row first: '
          f'mean / worst drop (mV), power (mW)')
    for row in reversed(range(rows)):
        cells_text = []
        for column in range(columns):
            tile = tiles.get((column, row))
            cells_text.append('     --    ' if tile is None else
                              f'{tile[1] / tile[0] * 1e3:5.2f}/{tile[2] * 1e3:5.2f}')
        power_text = ['  --' if (column, row) not in tiles else f'{tiles[(column, row)][3] * 1e3:4.1f}'
                      for column in range(columns)]
        print(f'    y {die[1] + row * height:6.1f}  ' + ' '.join(cells_text) + '  | ' + ' '.join(power_text))


def main():
    parser = argparse.ArgumentParser(description='Where the static IR drop of a sign-off run sits, and what feeds it.')
    parser.add_argument('signoff', type=Path, help='sign-off folder holding ir/ and power/')
    parser.add_argument('def_file', type=Path, metavar='def', help="the layout's final DEF")
    parser.add_argument('--nets', nargs='+', default=None, help='supply nets (default: every ir/*.voltage.csv)')
    parser.add_argument('--radius', type=float, nargs='+', default=[10.0, 25.0])
    parser.add_argument('--grid', type=int, nargs=2, default=[8, 5], metavar=('COLUMNS', 'ROWS'))
    parser.add_argument('--units', type=int, default=6, help='units listed for each radius')
    parser.add_argument('--cells', type=int, default=5, help='cells listed for each radius')
    parser.add_argument('--at', type=float, nargs=2, action='append', default=[], metavar=('X', 'Y'),
                        help='also read the drop and its feed at this point, in um')
    args = parser.parse_args()

    try:
        nets = args.nets or sorted(p.name.split('.')[0] for p in (args.signoff / 'ir').glob('*.voltage.csv'))
        if not nets:
            raise InputError(f'{args.signoff / "ir"}: no *.voltage.csv')
        units, die, components, straps = read_def(args.def_file)
        cells = read_power(args.signoff / 'power' / 'instances.tsv')
        print(f'IR drop of {args.signoff}, layout {args.def_file}')
        for net in nets:
            report_net(net, args, die, units, components, straps, cells)
    except InputError as error:
        print(f'ir_map: error: {error}', file=sys.stderr)
        return 1
    progress('done')
    return 0


if __name__ == '__main__':
    sys.exit(main())
