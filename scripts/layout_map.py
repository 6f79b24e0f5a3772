"""Layout pictures of a routed build, drawn with KLayout

Two pictures: the routed layout from the GDS, with the signal metals and the macros, and a
map of the placed cells with the spare cell groups marked. Run with the Python that holds
the klayout module, for example:

    $PYTHON_EXE scripts/layout_map.py --gds build/flow/results/final.gds \
        --def build/flow/results/final.def --spares build/flow/results/spare_cells.txt \
        --layout doc/layout_1_4.png --map doc/spares_1_4.png
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers of M2 to M7, with a colour each
METALS = [(20, '#ff6fa3'), (30, '#30d0ff'), (40, '#c8f07a'), (50, '#ffb347'), (60, '#b48cff'), (70, '#7fe0c0')]
WIDTH = 1200
HEIGHT = 760


def progress(text):
    print(f'layout map: {text}', flush=True)


def read_def(path):
    """Return the DEF's units, die box and placed components (name, master, x, y, orientation)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = [int(v) for v in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    components = []
    for match in re.finditer(r'^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x), int(y), orient))
    if not components:
        sys.exit(f'layout map: FAIL, no placed components in {path}')
    return units, die, components


def read_sizes(lefs):
    """Return each LEF macro's size in microns."""
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_spares(path):
    groups = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['group', 'instance', 'master']:
            sys.exit(f'layout map: FAIL, {path} has no spare record header')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f'layout map: FAIL, unparsed line in {path}: {line!r}')
            groups[int(fields[0])].append(fields[1])
    return groups


def style(view, layer_index, layout, colour, frame=None, pattern=0, visible=True):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1'
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.visible = visible
    view.insert_layer(view.end_layers(), properties)


def macro_boxes(components, sizes, units):
    boxes = []
    for name, master, x, y, orient in components:
        if master.startswith('fake'):
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            boxes.append(db.DBox(x / units, y / units, x / units + width, y / units + height))
    return boxes


def draw_layout(args, units, components, sizes):
    progress(f'drawing {args.gds}')
    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    wanted = {number for number, _ in METALS}
    for number, colour in METALS:
        layer = layout.find_layer(number, 0)
        if layer is None:
            sys.exit(f'layout map: FAIL, no layer {number}/0 in {args.gds}')
        style(view, layer, layout, colour, pattern=1)
    macros = layout.layer(1000, 0)
    top = layout.top_cell()
    for box in macro_boxes(components, sizes, units):
        top.shapes(macros).insert(box)
    style(view, macros, layout, '#808080', frame='#d0d0d0', pattern=2)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.layout, WIDTH, HEIGHT)
    progress(f'wrote {args.layout} with M2 to M7 ({len(wanted)} layers) and the macros')


def draw_map(args, units, die, components, sizes):
    groups = read_spares(args.spares)
    spare_names = {name for names in groups.values() for name in names}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('spare_map')
    outline = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    macros = layout.layer(3, 0)
    spares = layout.layer(4, 0)
    group_boxes = layout.layer(5, 0)
    top.shapes(outline).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    placed = {}
    skipped = ('FILLER', 'DECAP', 'TAPCELL')
    for name, master, x, y, orient in components:
        if master.startswith('fake'):
            continue
        if master not in sizes:
            sys.exit(f'layout map: FAIL, no LEF size for {master}')
        width, height = sizes[master]
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        placed[name] = box
        if name in spare_names:
            top.shapes(spares).insert(box)
        elif not master.startswith(skipped):
            top.shapes(cells).insert(box)
    for box in macro_boxes(components, sizes, units):
        top.shapes(macros).insert(box)
    missing = sorted(spare_names - placed.keys())
    if missing:
        sys.exit(f'layout map: FAIL, {len(missing)} recorded spares not in the DEF, such as {missing[0]}')
    for names in groups.values():
        box = db.DBox()
        for name in names:
            box += placed[name]
        top.shapes(group_boxes).insert(box.enlarged(1.2, 1.2))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    target = view.cellview(index).layout()
    style(view, target.layer(1, 0), target, '#ffffff', frame='#000000', pattern=1)
    style(view, target.layer(2, 0), target, '#9ec9e8', pattern=0)
    style(view, target.layer(3, 0), target, '#7a7a7a', frame='#404040', pattern=0)
    style(view, target.layer(5, 0), target, '#ffffff', frame='#d00000', pattern=1)
    style(view, target.layer(4, 0), target, '#d00000', pattern=0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.map, WIDTH, HEIGHT)
    progress(f'wrote {args.map}: {len(groups)} spare groups, {len(spare_names)} spare cells, '
             f'{sum(1 for n in placed if n not in spare_names)} other placed cells')


def main():
    parser = argparse.ArgumentParser(description='layout picture and spare cell map of a routed build')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True, help='spare cell record of the flow (spare_cells.txt)')
    parser.add_argument('--lef', nargs='+', help='LEFs of the cells and macros (default: the flow kit)')
    parser.add_argument('--layout', required=True, help='picture of the routed layout (PNG)')
    parser.add_argument('--map', required=True, help='map of the cells with the spare groups (PNG)')
    args = parser.parse_args()
    lefs = args.lef
    if not lefs:
        import os
        home = os.environ.get('FLOW_HOME')
        if not home:
            sys.exit('layout map: FAIL, give --lef or set FLOW_HOME')
        base = f'{home}/platforms/asap7/lef'
        lefs = [f'{base}/asap7sc7p5t_28_L_1x_220121a.lef', f'{base}/asap7sc7p5t_28_SL_1x_220121a.lef',
                f'{base}/asap7sc7p5t_28_R_1x_220121a.lef', f'{base}/fakeregfile_128x64.lef',
                f'{base}/fakeram_256x64.lef']
    progress(f'reading {args.def_file}')
    units, die, components = read_def(args.def_file)
    sizes = read_sizes(lefs)
    draw_layout(args, units, components, sizes)
    draw_map(args, units, die, components, sizes)


if __name__ == '__main__':
    main()
