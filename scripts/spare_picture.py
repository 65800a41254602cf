"""Draw a level with its spare cells marked, and a metal change's used
spares and rerouted wires.

usage: spare_picture.py GDS DEF LYP WHOLE.png [--changes TSV --detail DETAIL.png]

The layout comes from the GDS; spare cells are drawn over it from their
places in the DEF (blue), revision cells in green, and with a change's
record the spares that it uses in red and the wires of its rerouted nets in
magenta. DETAIL.png shows the area that the change touches.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r'^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def read_def(path, nets_wanted):
    units = None
    cells = {}
    wires = {}
    text = open(path).read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if match:
        units = int(match.group(1))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not units or not section:
        sys.exit(f'{path}: no units or components')
    for line in section.group(1).splitlines():
        found = COMPONENT.match(line)
        if found:
            cells[found.group(1).replace('\\', '')] = (found.group(2), int(found.group(3)), int(found.group(4)),
                                                      found.group(5))
    if nets_wanted:
        nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
        for entry in re.finditer(r'^\s*- (\S+)(.*?);\s*$', nets.group(1), re.S | re.M):
            name = entry.group(1).replace('\\', '')
            if name not in nets_wanted:
                continue
            segments = []
            for piece in re.split(r'\+ ROUTED|\bNEW\b', entry.group(2))[1:]:
                points = []
                for x, y in POINT.findall(piece):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                segments.extend(zip(points, points[1:]))
            wires[name] = segments
    return units, cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('def_path')
    parser.add_argument('layers')
    parser.add_argument('whole')
    parser.add_argument('--changes')
    parser.add_argument('--detail')
    parser.add_argument('--size', type=int, nargs=2, default=[500, 980])
    args = parser.parse_args()

    used = set()
    rerouted = set()
    if args.changes:
        for line in open(args.changes):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'spare':
                used.add(fields[1].replace('\\', ''))
            elif fields[0] == 'net':
                rerouted.add(fields[1].replace('\\', ''))
            elif fields[0] == 'revision':
                used.add(fields[2].replace('\\', ''))
                used.add(fields[4].replace('\\', ''))
    units, cells, wires = read_def(args.def_path, rerouted)
    spares = {name for name in cells if name.startswith('spare_')}
    revision = {name for name in cells if '.u_revision.' in name}
    if not spares:
        sys.exit(f'{args.def_path}: no spare cells')
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f'{args.def_path}: the used cells {missing[:5]} are not placed')

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    scale = layout.dbu * units
    marks = {
        'spare': (layout.layer(1000, 0, 'spares'), 0x2060e0),
        'revision': (layout.layer(1001, 0, 'revision cells'), 0x00a040),
        'wire': (layout.layer(1003, 0, 'rerouted wires'), 0xe000e0),
        'used': (layout.layer(1002, 0, 'used spares'), 0xe00000),
    }

    def mark(kind, name):
        master, x, y, orient = cells[name]
        cell = layout.cell(master)
        box = cell.bbox() if cell is not None else db.Box(0, 0, 300, 1080)
        width = box.width() if orient in ('N', 'S', 'FN', 'FS') else box.height()
        height = box.height() if orient in ('N', 'S', 'FN', 'FS') else box.width()
        left, bottom = int(x / scale), int(y / scale)
        top.shapes(marks[kind][0]).insert(db.Box(left, bottom, left + width, bottom + height))

    for name in spares - used:
        mark('spare', name)
    for name in revision - used:
        mark('revision', name)
    # the used spares are drawn a little larger, over the wires
    for name in used:
        mark('used', name)
    grown = db.Region(top.begin_shapes_rec(marks['used'][0])).sized(int(0.3 / layout.dbu))
    top.shapes(marks['used'][0]).insert(grown)
    half = int(0.15 / layout.dbu)
    for name, segments in wires.items():
        for (x0, y0), (x1, y1) in segments:
            box = db.Box(int(min(x0, x1) / scale), int(min(y0, y1) / scale), int(max(x0, x1) / scale),
                         int(max(y0, y1) / scale)).enlarged(half, half)
            top.shapes(marks['wire'][0]).insert(box)

    for layer, color in marks.values():
        props = lay.LayerPropertiesNode()
        props.source = f'{layout.get_info(layer).layer}/0'
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.whole, *args.size)
    print(f'spare picture: {len(spares)} spares, {len(revision)} revision cells, {len(used)} used, '
          f'{sum(len(s) for s in wires.values())} wire segments of {len(wires)} nets')

    if args.detail:
        region = db.Region(top.begin_shapes_rec(marks['used'][0])) + db.Region(top.begin_shapes_rec(marks['wire'][0]))
        if region.is_empty():
            sys.exit('no change to show in detail')
        area = region.bbox().enlarged(int(4 / layout.dbu), int(4 / layout.dbu))
        view.zoom_box(area.to_dtype(layout.dbu))
        view.save_image(args.detail, 600, max(200, int(600 * area.height() / area.width())))
        print(f'spare picture: detail {area.to_dtype(layout.dbu)} um')


if __name__ == '__main__':
    main()
