"""Layout pictures of a routed build, drawn with KLayout

Two pictures: the routed layout from the GDS, with the signal metals and the macros, and a
map of the placed cells with the spare cell groups marked. Run with the Python that holds
the klayout module, for example:

    $PYTHON_EXE scripts/layout_map.py --gds build/flow/results/final.gds \
        --def build/flow/results/final.def --spares build/flow/results/spare_cells.txt \
        --layout doc/layout_1_4.png --map doc/spares_1_4.png

A close-up of a window shows the placed cells and M2 to M7, dimmed, with chosen cells boxed
and the DEF routes of chosen nets drawn bright. A metal-only change report gives both lists:

    $PYTHON_EXE scripts/layout_map.py --gds build/spare-trial/results/final.gds \
        --def build/spare-trial/results/final.def --spares build/spare-trial/results/spare_cells.txt \
        --eco-report build/spare-trial/reports/metal_eco.txt --closeup closeup.png --window 45,70,170,105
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
TEXT_FONT = 2


def progress(text):
    print(f'layout map: {text}', flush=True)


def read_def(path):
    """Return the DEF's units, die box and placed components (name, master, x, y, orientation)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = [int(v) for v in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M).groups()]
    components, unplaced = read_components(text, path)
    progress(f'{path}: {len(components)} placed components, {unplaced} unplaced')
    return units, die, components


def read_components(text, path):
    """Return the placed components of a DEF's COMPONENTS section and the count of unplaced ones.

    A component statement runs from its dash to its semicolon over any number of lines, and its
    placement may stand before or after any other attribute (SOURCE, WEIGHT, HALO and so on).
    """
    start = re.search(r'^COMPONENTS (\d+) ;', text, re.M)
    end = re.search(r'^END COMPONENTS', text, re.M)
    if not start or not end:
        sys.exit(f'layout map: FAIL, no COMPONENTS section in {path}')
    declared = int(start.group(1))

    # Split into tokens, dropping comments and keeping quoted property values whole
    section = re.sub(r'(^|\s)#.*$', ' ', text[start.end():end.start()], flags=re.M)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|\S+', section)
    components = []
    unplaced = 0
    position = 0
    while position < len(tokens):
        try:
            close = tokens.index(';', position)
        except ValueError:
            close = -1
        statement = tokens[position + 1:close]
        if tokens[position] != '-' or close < 0 or len(statement) < 2:
            sys.exit(f'layout map: FAIL, unparsed component in {path} at {" ".join(tokens[position:position + 8])!r}')
        position = close + 1
        name, master = statement[:2]
        places = [index for index in range(2, len(statement) - 1)
                  if statement[index] == '+' and statement[index + 1] in ('PLACED', 'FIXED', 'FIRM', 'COVER')]
        if not places:
            unplaced += 1
            continue
        placement = statement[places[0] + 2:places[0] + 7]
        if len(placement) != 5 or placement[0] != '(' or placement[3] != ')' or \
                not all(re.fullmatch(r'-?\d+', value) for value in placement[1:3]):
            sys.exit(f'layout map: FAIL, unparsed placement of {name} in {path}: {" ".join(statement)!r}')
        components.append((name, master, int(placement[1]), int(placement[2]), placement[4]))
    if len(components) + unplaced != declared:
        sys.exit(f'layout map: FAIL, {path} declares {declared} components but holds {len(components) + unplaced}')
    if not components:
        sys.exit(f'layout map: FAIL, no placed components in {path}')
    return components, unplaced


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


def style(view, layer_index, layout, colour, frame=None, pattern=0, visible=True, width=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1'
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.visible = visible
    if width is not None:
        properties.width = width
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
    drawn = 0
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
            drawn += 1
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
             f'{drawn} other cells, {len(placed) - len(spare_names) - drawn} fillers, taps and decaps left out')


def read_eco_report(path):
    """Return the spares used (instance, change name) and the nets routed again, from a metal-only change report."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    cells = []
    nets = []
    section = None
    for line in lines:
        if not line.strip():
            section = None
        elif line.startswith('spares used'):
            section = 'spares'
        elif line.startswith('nets routed again'):
            section = 'nets'
            count = int(re.search(r'\((\d+)\)', line).group(1))
        elif section == 'spares' and not line.split()[0] == 'name':
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f'layout map: FAIL, unparsed spare line in {path}: {line!r}')
            cells.append((fields[1], fields[0]))
        elif section == 'nets':
            nets.append(line.strip())
    if not cells or not nets:
        sys.exit(f'layout map: FAIL, no spares used or no nets routed again in {path}')
    if len(nets) != count:
        sys.exit(f'layout map: FAIL, {path} lists {len(nets)} nets routed again but gives {count}')
    return cells, nets


def read_widths(path):
    """Return the default wire width (um) of each routing layer in a technology LEF."""
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r'^LAYER (\S+)(.*?)^END \1', text, re.M | re.S):
        if re.search(r'TYPE ROUTING', match.group(2)):
            width = re.search(r'^\s*WIDTH ([\d.]+) ;', match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    if not widths:
        sys.exit(f'layout map: FAIL, no routing layer widths in {path}')
    return widths


def read_routes(path, names, units, widths):
    """Return the routed wires (layer, DPath or DBox) and via points of the named nets in the DEF's NETS section."""
    wanted = set(names)
    routes = {}
    entry = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            if line.startswith('    - '):
                name = line.split()[1].replace('\\', '')
                entry = [] if name in wanted else None
                if entry is not None:
                    routes[name] = entry
            if entry is not None:
                entry.append(line)
    if not inside:
        sys.exit(f'layout map: FAIL, no NETS section in {path}')
    missing = sorted(wanted - routes.keys())
    if missing:
        sys.exit(f'layout map: FAIL, {len(missing)} marked nets not in {path}, such as {missing[0]}')
    return {name: parse_route(name, ' '.join(lines), units, widths) for name, lines in routes.items()}


def parse_route(name, text, units, widths):
    tokens = text.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ; ').split()
    shapes = []
    vias = []
    routing = False
    layer = None
    points = []
    position = 0

    # Close the wire that a NEW, a keyword or the end cuts off
    def finish():
        if layer and len(points) > 1:
            width = widths[layer]
            shapes.append((layer, db.DPath([db.DPoint(x, y) for x, y in points], width, width / 2, width / 2)))

    while position < len(tokens):
        token = tokens[position]
        if token == '+':
            finish()
            points = []
            routing = tokens[position + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
            layer = None
            position += 2
            if routing:
                layer = tokens[position]
                position += 1
            continue
        if not routing:
            position += 1
            continue
        if token == 'NEW':
            finish()
            points = []
            layer = tokens[position + 1]
            position += 2
        elif token == '(':
            close = tokens.index(')', position)
            values = tokens[position + 1:close]
            x = points[-1][0] if values[0] == '*' else int(values[0]) / units
            y = points[-1][1] if values[1] == '*' else int(values[1]) / units
            points.append((x, y))
            position = close + 1
        elif token == 'RECT':
            x0, y0, x1, y1 = (int(v) / units for v in tokens[position + 2:position + 6])
            x, y = points[-1]
            shapes.append((layer, db.DBox(x + x0, y + y0, x + x1, y + y1)))
            position += 7
        elif token in ('MASK', 'STYLE', 'TAPERRULE'):
            position += 2
        elif token in ('TAPER', 'VIRTUAL', ';'):
            position += 1
        else:
            vias.append(points[-1])
            position += 1
    finish()
    if layer is None and not shapes:
        sys.exit(f'layout map: FAIL, marked net {name} has no routed wires in the DEF')
    unknown = sorted({layer for layer, _ in shapes} - widths.keys())
    if unknown:
        sys.exit(f'layout map: FAIL, net {name} is routed on {unknown[0]}, which the LEF does not give')
    return shapes, vias


def dim(colour, amount):
    """Blend a colour towards white, 0 keeping it and 1 giving white."""
    channels = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return '#' + ''.join(f'{round(c + (255 - c) * amount):02x}' for c in channels)


def parse_window(text):
    values = [float(v) for v in text.split(',')]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        sys.exit(f'layout map: FAIL, --window wants X0,Y0,X1,Y1 in um, not {text}')
    return db.DBox(*values)


def text_box(text, x, y, height):
    """Return the box that a text of the given height takes, lower left corner at (x, y)."""
    # The view's stick font advances about 0.87 of the text size per character in lower case
    # and more in digits, so 0.95 keeps neighbouring labels apart
    return db.DBox(x, y - 0.2 * height, x + 0.95 * height * len(text), y + 1.2 * height)


def add_text(cell, layer, cover, text, x, y, height):
    """Write a text for the view to draw and cover its origin mark, which the view draws as a dot."""
    cell.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(x, y)), height, TEXT_FONT))
    cell.shapes(cover).insert(db.DBox(x - 0.08 * height, y - 0.08 * height, x + 0.08 * height, y + 0.08 * height))
    return text_box(text, x, y, height)


def draw_closeup(args, units, components, sizes):
    window = parse_window(args.window)
    marked_cells = [(name, '') for name in args.mark_cells.split(',') if name] if args.mark_cells else []
    marked_nets = [name for name in args.mark_nets.split(',') if name] if args.mark_nets else []
    if args.eco_report:
        report_cells, report_nets = read_eco_report(args.eco_report)
        marked_cells += report_cells
        marked_nets += report_nets
        progress(f'{args.eco_report}: {len(report_cells)} spares used, {len(report_nets)} nets routed again')
    if not marked_cells and not marked_nets:
        sys.exit('layout map: FAIL, the close-up marks nothing (give --mark-cells, --mark-nets or --eco-report)')

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell('closeup')
    keys = ['frame', 'cells', 'fill', 'spares', 'macros', 'rerouted', 'new', 'boxes', 'leaders', 'backing', 'text',
            'scale', 'cover']
    layers = {key: layout.layer(number, 0) for number, key in enumerate(keys, 1)}
    clip = db.Region(window.to_itype(layout.dbu))

    # Place the cells that touch the window
    spare_names = set()
    if args.spares:
        spare_names = {name for names in read_spares(args.spares).values() for name in names}
    placed = {}
    skipped = ('FILLER', 'DECAP', 'TAPCELL')
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f'layout map: FAIL, no LEF size for {master}')
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        placed[name] = box
        if not box.overlaps(window):
            continue
        if name in spare_names:
            key = 'spares'
        elif master.startswith('fake'):
            key = 'macros'
        elif master.startswith(skipped):
            key = 'fill'
        else:
            key = 'cells'
        top.shapes(layers[key]).insert(box & window)
    missing = [name for name, _ in marked_cells if name not in placed]
    if missing:
        sys.exit(f'layout map: FAIL, {len(missing)} marked cells not in the DEF, such as {missing[0]}')
    outside = [name for name, _ in marked_cells if not placed[name].inside(window)]
    if outside:
        sys.exit(f'layout map: FAIL, {len(outside)} marked cells lie outside the window, such as {outside[0]}')

    # Copy M2 to M7 from the GDS, cut to the window
    progress(f'reading {args.gds}')
    source = db.Layout()
    source.read(args.gds)
    if source.dbu != layout.dbu:
        sys.exit(f'layout map: FAIL, {args.gds} has a database unit of {source.dbu} um, not {layout.dbu}')
    metals = []
    for number, colour in METALS:
        index = source.find_layer(number, 0)
        if index is None:
            sys.exit(f'layout map: FAIL, no layer {number}/0 in {args.gds}')
        target = layout.layer(number, 0)
        wires = db.Region(source.top_cell().begin_shapes_rec_touching(index, window)) & clip
        top.shapes(target).insert(wires)
        metals.append((target, colour))
    progress(f'copied M2 to M7 inside the window ({sum(top.shapes(m).size() for m, _ in metals)} shapes)')

    # Draw the marked nets from the DEF routes, new nets apart from the others
    widths = read_widths(args.tech_lef)
    routes = read_routes(args.def_file, marked_nets, units, widths)
    via_size = 0.06
    for name, (shapes, vias) in sorted(routes.items()):
        key = 'new' if name.startswith('eco_') else 'rerouted'
        region = db.Region()
        for layer, shape in shapes:
            region.insert(shape.to_itype(layout.dbu) if isinstance(shape, db.DBox) else
                          shape.polygon().to_itype(layout.dbu))
        for x, y in vias:
            region.insert(db.DBox(x - via_size, y - via_size, x + via_size, y + via_size).to_itype(layout.dbu))
        length = sum(shape.length() for _, shape in shapes if isinstance(shape, db.DPath))
        inside = region & clip
        top.shapes(layers[key]).insert(inside)
        share = inside.area() / region.area() if region.area() else 0
        progress(f'net {name}: {len(shapes)} wires, {len(vias)} vias, {length:.1f} um, '
                 f'{100 * share:.0f}% of its area in the window')

    # Box and label the marked cells. A label runs right from its cell where it fits and left
    # from it otherwise, and labels stack so that no leader line crosses another label.
    size = args.text_height
    labels = []
    leaders = []
    rightward = []
    leftward = []
    for name, role in marked_cells:
        text = f'{name} ({role})' if role else name
        x = placed[name].center().x
        fits = x - 0.4 + text_box(text, 0, 0, size).width() <= window.right - 0.5
        (rightward if fits else leftward).append((x, name, text))
    order = sorted(rightward, reverse=True) + sorted(leftward)
    for x, name, text in order:
        box = placed[name]
        top.shapes(layers['boxes']).insert(box.enlarged(0.25, 0.25))
        width = text_box(text, 0, 0, size).width()
        left = x - 0.4 if (x, name, text) in rightward else x + 0.4 - width
        level = 0
        while True:
            area = text_box(text, left, box.top + 2.0 + level * 1.9 * size, size)
            leader = db.DBox(x - 0.03, box.top + 0.25, x + 0.03, area.bottom - 0.15)
            if not any(area.enlarged(0.6, 0.3).overlaps(other) for other in labels + leaders) and \
                    not any(leader.overlaps(other.enlarged(0.3, 0.15)) for other in labels):
                break
            level += 1
        if area.top > window.top or area.left < window.left:
            sys.exit(f'layout map: FAIL, no room in the window for the label of {name}')
        labels.append(area)
        leaders.append(leader)
        top.shapes(layers['backing']).insert(area.enlarged(0.3, 0.15))
        add_text(top, layers['text'], layers['cover'], text, area.left, area.bottom + 0.2 * size, size)
        top.shapes(layers['leaders']).insert(leader)

    # Add the legend and the scale below the window, wrapping the legend short of the scale
    top.shapes(layers['frame']).insert(window)
    scale = 10.0
    scale_label = f'{scale:g} um'
    scale_left = window.right - scale - text_box(scale_label, 0, 0, size).width() - 3.5
    row = window.bottom - 2.0 * size
    first_row = row
    x = window.left
    entries = [('new', 'eco_ nets (new wires)'), ('rerouted', 'nets routed again'), ('boxes', 'marked cells'),
               ('cells', 'placed cells'), ('spares', 'spare cells'), ('fill', 'fillers, taps and decaps'),
               ('macros', 'macros'), (None, 'M2 to M7, dimmed')]
    for key, text in entries:
        right = window.right if row != first_row else scale_left
        if x + 2.0 * size + text_box(text, 0, 0, size).width() > right and x > window.left:
            row -= 2.0 * size
            x = window.left
        swatch = db.DBox(x, row, x + 1.5 * size, row + size)
        if key:
            top.shapes(layers[key]).insert(swatch)
        else:
            step = swatch.width() / len(metals)
            for number, (metal, _) in enumerate(metals):
                top.shapes(metal).insert(db.DBox(x + number * step, row, x + (number + 1) * step, row + size))
        x = add_text(top, layers['text'], layers['cover'], text, swatch.right + 0.5, row, size).right + 2.0
    bar = db.DBox(window.right - scale, first_row + 0.4 * size, window.right, first_row + 0.6 * size)
    top.shapes(layers['scale']).insert(bar)
    for tick in (bar.left, bar.right):
        top.shapes(layers['scale']).insert(db.DBox(tick - 0.05, first_row, tick + 0.05, first_row + size))
    add_text(top, layers['text'], layers['cover'], scale_label,
             bar.left - text_box(scale_label, 0, 0, size).width() - 1.0, first_row, size)
    margin = 0.5
    row -= 2.0 * size
    picture = window.enlarged(margin, margin) + db.DPoint(window.left, row - 0.5 * size)
    note = (f'window x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um '
            f'(die coordinates), {args.closeup_width / picture.width():.1f} pixels per um')
    add_text(top, layers['text'], layers['cover'], note, window.left, row, size)

    # Render with the marks on top
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('apply-text-trans', 'true')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    target = view.cellview(index).layout()
    for metal, colour in metals:
        style(view, metal, target, dim(colour, args.dim))
    style(view, layers['macros'], target, '#c0c0c0', frame='#606060', pattern=5)
    style(view, layers['fill'], target, '#ffffff', frame='#dadada', pattern=1)
    style(view, layers['cells'], target, '#ffffff', frame='#a4a4a4', pattern=1)
    style(view, layers['spares'], target, '#ffffff', frame='#e07b00', pattern=1, width=2)
    style(view, layers['rerouted'], target, '#0047ff', width=3)
    style(view, layers['new'], target, '#e8001c', width=3)
    style(view, layers['boxes'], target, '#ffffff', frame='#008c3a', pattern=1, width=3)
    style(view, layers['leaders'], target, '#008c3a', width=1)
    style(view, layers['backing'], target, '#ffffff', frame='#008c3a', width=1)
    style(view, layers['scale'], target, '#000000')
    style(view, layers['text'], target, '#000000', width=2)
    style(view, layers['cover'], target, '#ffffff')
    style(view, layers['frame'], target, '#ffffff', frame='#404040', pattern=1, width=1)
    view.max_hier()
    height = round(args.closeup_width * picture.height() / picture.width())
    view.zoom_box(picture)
    view.save_image(args.closeup, args.closeup_width, height)
    progress(f'wrote {args.closeup} ({args.closeup_width} x {height}): {len(marked_cells)} marked cells, '
             f'{len(routes)} marked nets')


def main():
    parser = argparse.ArgumentParser(description='layout picture, spare cell map and close-up of a routed build')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', help='spare cell record of the flow (spare_cells.txt)')
    parser.add_argument('--lef', nargs='+', help='LEFs of the cells and macros (default: the flow kit)')
    parser.add_argument('--layout', help='picture of the routed layout (PNG)')
    parser.add_argument('--map', help='map of the cells with the spare groups (PNG)')
    closeup = parser.add_argument_group('close-up of a window with marked cells and nets')
    closeup.add_argument('--closeup', help='close-up picture (PNG)')
    closeup.add_argument('--window', help='X0,Y0,X1,Y1 of the close-up in um')
    closeup.add_argument('--mark-cells', help='comma-separated instance names to box and label')
    closeup.add_argument('--mark-nets', help='comma-separated nets whose DEF routes are drawn bright')
    closeup.add_argument('--eco-report', help='metal-only change report (metal_eco.txt) whose spares used and '
                         'nets routed again are marked as well')
    closeup.add_argument('--tech-lef', help='technology LEF with the wire widths (default: the flow kit)')
    closeup.add_argument('--closeup-width', type=int, default=3000, help='width in pixels (default: 3000)')
    closeup.add_argument('--text-height', type=float, default=0.9, help='label height in um (default: 0.9)')
    closeup.add_argument('--dim', type=float, default=0.8,
                         help='how far the M2 to M7 colours fade to white (default: 0.8)')
    args = parser.parse_args()
    if not (args.layout or args.map or args.closeup):
        parser.error('give --layout and --map, --closeup, or both')
    if bool(args.layout) != bool(args.map):
        parser.error('--layout and --map go together')
    if args.map and not args.spares:
        parser.error('--map needs --spares')
    if args.closeup and not args.window:
        parser.error('--closeup needs --window')
    lefs = args.lef
    if not lefs or (args.closeup and not args.tech_lef):
        import os
        home = os.environ.get('FLOW_HOME')
        if not home:
            sys.exit('layout map: FAIL, give --lef and --tech-lef or set FLOW_HOME')
        base = f'{home}/platforms/asap7/lef'
        lefs = lefs or [f'{base}/asap7sc7p5t_28_L_1x_220121a.lef', f'{base}/asap7sc7p5t_28_SL_1x_220121a.lef',
                        f'{base}/asap7sc7p5t_28_R_1x_220121a.lef', f'{base}/fakeregfile_128x64.lef',
                        f'{base}/fakeram_256x64.lef']
        args.tech_lef = args.tech_lef or f'{base}/asap7_tech_1x_201209.lef'
    sizes = read_sizes(lefs)
    if args.layout:
        progress(f'reading {args.def_file}')
        units, die, components = read_def(args.def_file)
        draw_layout(args, units, components, sizes)
        draw_map(args, units, die, components, sizes)
    if args.closeup:
        progress(f'reading {args.def_file}')
        units, die, components = read_def(args.def_file)
        draw_closeup(args, units, components, sizes)


if __name__ == '__main__':
    main()
