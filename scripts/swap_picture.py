"""Draw a recovered level with its swapped cells marked by kind of swap."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

HEADER = 'instance\tfrom\tto\tslack_before_ps\tslack_after_ps'
MASTER = re.compile(r'^(\S+)_(SL|L|R)$')
SLACK = re.compile(r'^-?\d+(\.\d+)?$')
COMPONENT = re.compile(r'^\s*- (\S+) (\S+) ')
PLACE = re.compile(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')

# drawn in this order, so the rarer kinds lie over the common one
KINDS = {
    ('L', 'R'): ('LVT to RVT', 0x2060e0, 'blue'),
    ('SL', 'R'): ('SLVT to RVT', 0xe00000, 'red'),
    ('SL', 'L'): ('SLVT to LVT', 0xf08000, 'orange'),
    'flop': ('flip-flops LVT to RVT', 0x00a040, 'green'),
}


def fail(message):
    print(f'swap picture: {message}', file=sys.stderr)
    sys.exit(1)


def read_swaps(path):
    swaps = {}
    with open(path) as lines:
        if lines.readline().rstrip('\n') != HEADER:
            fail(f'{path}:1: not the swap list header')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            old = MASTER.match(fields[1]) if len(fields) == 5 else None
            new = MASTER.match(fields[2]) if len(fields) == 5 else None
            if not (old and new and SLACK.match(fields[3]) and SLACK.match(fields[4])):
                fail(f'{path}:{number}: unparsed line {line.rstrip()!r}')
            kind = (old.group(2), new.group(2))
            if old.group(1) != new.group(1) or kind not in KINDS:
                fail(f'{path}:{number}: {fields[1]} to {fields[2]} is not a swap to a higher threshold voltage')
            if kind == ('L', 'R') and fields[1].startswith('SDF'):
                kind = 'flop'
            name = fields[0].replace('\\', '')
            if name in swaps:
                fail(f'{path}:{number}: {fields[0]} is listed twice')
            swaps[name] = (fields[2], kind)
    return swaps


def read_places(path, wanted):
    units = None
    places = {}
    masters = {}
    section = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS '):
                section = True
            elif line.startswith('END COMPONENTS'):
                break
            elif section:
                found = COMPONENT.match(line)
                if not found or found.group(1).replace('\\', '') not in wanted:
                    continue
                name = found.group(1).replace('\\', '')
                masters[name] = found.group(2)
                place = PLACE.search(line)
                if place:
                    places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or not section:
        fail(f'{path}: no units or no components')
    return units, masters, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('def_path')
    parser.add_argument('swaps')
    parser.add_argument('layers')
    parser.add_argument('picture')
    parser.add_argument('--width', type=int, default=1500)
    args = parser.parse_args()

    # the list against the DEF
    swaps = read_swaps(args.swaps)
    units, masters, places = read_places(args.def_path, swaps)
    missing = sorted(set(swaps) - set(masters))
    if missing:
        fail(f'{args.def_path}: swapped instances not in the DEF ({len(missing)}): {missing[:5]}')
    differing = [f'{name} is {masters[name]}, not {master}' for name, (master, _) in swaps.items()
                 if masters[name] != master]
    if differing:
        fail(f'{args.def_path}: masters that differ from the list ({len(differing)}): {differing[:5]}')
    unplaced = sorted(set(swaps) - set(places))
    if unplaced:
        fail(f'{args.def_path}: swapped instances not placed ({len(unplaced)}): {unplaced[:5]}')

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    scale = layout.dbu * units
    extent = top.bbox()
    height = round(args.width * extent.height() / extent.width())

    absent = sorted({master for master, _ in swaps.values() if layout.cell(master) is None})
    if absent:
        fail(f'{args.gds}: masters with no cell in the GDS ({len(absent)}): {absent[:5]}')

    # a cell is a pixel or less at the top's scale, so every mark is grown
    # to about three pixels
    least = 3 * extent.width() // args.width
    layers = {kind: layout.layer(1000 + index, 0, label) for index, (kind, (label, *_)) in enumerate(KINDS.items())}
    counts = dict.fromkeys(KINDS, 0)
    for name, (master, kind) in swaps.items():
        x, y, orient = places[name]
        box = layout.cell(master).bbox()
        across = box.width() if orient in ('N', 'S', 'FN', 'FS') else box.height()
        up = box.height() if orient in ('N', 'S', 'FN', 'FS') else box.width()
        mark = db.Box(int(x / scale), int(y / scale), int(x / scale) + across, int(y / scale) + up)
        mark = mark.enlarged(max(0, (least - across) // 2), max(0, (least - up) // 2))
        top.shapes(layers[kind]).insert(mark)
        counts[kind] += 1

    for kind, (label, color, _) in KINDS.items():
        props = lay.LayerPropertiesNode()
        props.source = f'{layout.get_info(layers[kind]).layer}/0'
        props.name = label
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, args.width, height)

    legend = ', '.join(f'{label} {counts[kind]} ({name})' for kind, (label, _, name) in KINDS.items())
    print(f'swap picture: {args.picture}, {len(swaps)} cells swapped: {legend}')


if __name__ == '__main__':
    main()
