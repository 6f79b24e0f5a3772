"""GDS comparison by layer"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import namedtuple

import klayout.db as db

Side = namedtuple('Side', 'layout top content')

DESCRIPTION = """\
Compares two GDS files layer by layer (layer/datatype). Each layer is flattened from the
top cell and the two are XORed in tiles, so a change inside any cell shows on the layers
it touches. Texts are compared by string and place. The table ends with the layers that
differ, which are the masks that a change cuts again. Exit status: 0 when the comparison
ran (and --expect holds), 1 when a layer has shapes in one file only or --expect does not
hold, 2 when a file, the top cell or the layer map cannot be read."""


def progress(text):
    print(f'gds layers: {text}', flush=True)


def fail(text, status=2):
    print(f'gds layers: FAIL, {text}', flush=True)
    sys.exit(status)


def read_names(tech):
    """Return layer names by (layer, datatype) from the KLayout tech's layer map and layer properties."""
    names = {}
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f'cannot read the layer map {tech}: {error}')

    # Take the named layers of the LEF/DEF reader first
    mapping = root.findtext('reader-options/lefdef/layer-map') or ''
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f'no layer map in {tech}')

    # Fill the rest from the layer properties named in the tech
    properties = root.findtext('layer-properties_file')
    if properties:
        path = os.path.join(os.path.dirname(tech), properties)
        try:
            entries = ElementTree.parse(path).getroot().iter('properties')
        except (OSError, ElementTree.ParseError) as error:
            fail(f'cannot read the layer properties {path}: {error}')
        for entry in entries:
            source = re.match(r'(\d+)/(\d+)', entry.findtext('source') or '')
            label = re.sub(r'^\d+\s*/\s*\d+\s+', '', (entry.findtext('name') or '').strip())
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path}: {error}')
    top = layout.cell(top_name)
    if top is None:
        fail(f'no top cell {top_name} in {path} (top cells: {", ".join(c.name for c in layout.top_cells())})')
    return layout, top


def placements(layout, top):
    """Return how often each cell is placed under the top cell, arrays counted in full."""
    counts = {top.cell_index(): 1}
    for index in top.each_child_cell():
        counts.setdefault(index, 0)
    for index in layout.each_cell_top_down():
        if counts.get(index, 0) == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flat_content(layout, top):
    """Return, per (layer, datatype) with anything under the top cell, the layer index, flat shape and text counts."""
    counts = placements(layout, top)
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() * count for cell, count in counts.items() if count)
        if shapes:
            texts = sum(sum(1 for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts)) * count
                        for cell, count in counts.items() if count)
            content[(info.layer, info.datatype)] = (index, shapes, texts)
    return content


def xor_area(first, second, key, tile, threads):
    """Return the area (um2) of the XOR of one layer, flattened and cut into tiles."""
    processor = db.TilingProcessor()
    processor.dbu = first.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input('a', first.top.begin_shapes_rec(first.content[key][0]))
    processor.input('b', second.top.begin_shapes_rec(second.content[key][0]))
    result = db.Region()
    processor.output('o', result)
    processor.queue('_output(o, a ^ b)')
    processor.execute(f'XOR of {key[0]}/{key[1]}')
    return result.area() * first.layout.dbu ** 2


def text_set(side, key):
    texts = db.Texts(side.top.begin_shapes_rec(side.content[key][0]))
    return {(text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot) for text in texts.each()}


def resolve(tokens, names):
    """Turn --expect names or numbers into (layer, datatype) keys."""
    by_name = {name.lower(): key for key, name in names.items()}
    keys = set()
    for token in filter(None, (token.strip() for token in tokens.split(','))):
        number = re.fullmatch(r'(\d+)(?:/(\d+))?', token)
        if number:
            keys.add((int(number.group(1)), int(number.group(2) or 0)))
        elif token.lower() in by_name:
            keys.add(by_name[token.lower()])
        else:
            fail(f'--expect names {token}, which the layer map does not give')
    return keys


def label(key, names):
    return f'{key[0]}/{key[1]} ({names[key]})' if key in names else f'{key[0]}/{key[1]}'


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('first', help='GDS file, for example the build before the change')
    parser.add_argument('second', help='GDS file to compare with it')
    parser.add_argument('--top', default='goppingen_amc', help='top cell (default: goppingen_amc)')
    parser.add_argument('--tech', help='KLayout tech file with the layer map '
                        '(default: $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt)')
    parser.add_argument('--expect', metavar='LAYERS',
                        help='comma-separated layer names or numbers (M2,V1 or 20/0,21/0) that must be '
                             'exactly the layers that differ')
    parser.add_argument('--tile', type=float, default=40.0, help='tile size in um (default: 40)')
    parser.add_argument('--threads', type=int, default=4, help='XOR threads (default: 4)')
    args = parser.parse_args()
    start = time.time()

    tech = args.tech
    if not tech:
        home = os.environ.get('FLOW_HOME')
        if not home:
            fail('give --tech or set FLOW_HOME')
        tech = f'{home}/platforms/asap7/KLayout/asap7.lyt'
    names = read_names(tech)
    expected = resolve(args.expect, names) if args.expect is not None else None

    # Read both files and count what each layer holds under the top cell
    sides = []
    for path in (args.first, args.second):
        progress(f'reading {path}')
        layout, top = read_gds(path, args.top)
        sides.append(Side(layout, top, flat_content(layout, top)))
    if sides[0].layout.dbu != sides[1].layout.dbu:
        fail(f'database units differ ({sides[0].layout.dbu} and {sides[1].layout.dbu} um)')
    progress(f'read both files in {time.time() - start:.1f} s')

    # XOR the layers that both files hold
    rows = []
    differing = []
    one_sided = []
    for key in sorted(sides[0].content.keys() | sides[1].content.keys()):
        counts = [side.content[key][1] if key in side.content else 0 for side in sides]
        if 0 in counts:
            one_sided.append((key, counts))
            differing.append(key)
            rows.append((key, counts, None, 'one file only'))
            continue
        clock = time.time()
        area = xor_area(sides[0], sides[1], key, args.tile, args.threads)
        texts_differ = False
        if sides[0].content[key][2] or sides[1].content[key][2]:
            texts_differ = text_set(sides[0], key) != text_set(sides[1], key)
        status = 'differs' if area > 0 or texts_differ else 'same'
        if status == 'differs':
            differing.append(key)
        rows.append((key, counts, area, status + (' (texts)' if texts_differ else '')))
        progress(f'{label(key, names)} {status} ({time.time() - clock:.1f} s)')

    # Print the table
    print(f'A: {args.first}')
    print(f'B: {args.second}')
    print(f'{"layer":<8} {"name":<16} {"shapes A":>10} {"shapes B":>10} {"XOR um2":>12}  result')
    for key, counts, area, status in rows:
        area_text = '-' if area is None else f'{area:.6f}'
        print(f'{f"{key[0]}/{key[1]}":<8} {names.get(key, "-"):<16} {counts[0]:>10} {counts[1]:>10} '
              f'{area_text:>12}  {status}')
    print('layers that differ: ' + (', '.join(label(key, names) for key in differing) or 'none'))
    progress(f'compared {len(rows)} layers in {time.time() - start:.1f} s')

    # Judge the result
    status = 0
    for key, counts in one_sided:
        print(f'gds layers: FAIL, {label(key, names)} has shapes in one file only '
              f'({counts[0]} and {counts[1]})')
        status = 1
    if expected is not None:
        extra = sorted(set(differing) - expected)
        missing = sorted(expected - set(differing))
        if extra or missing:
            if extra:
                print('gds layers: FAIL, differ but not expected: ' + ', '.join(label(key, names) for key in extra))
            if missing:
                print('gds layers: FAIL, expected but the same: ' + ', '.join(label(key, names) for key in missing))
            status = 1
        else:
            print(f'gds layers: PASS, exactly the expected layers differ ({len(expected)})')
    sys.exit(status)


if __name__ == '__main__':
    main()
