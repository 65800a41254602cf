"""Draw the changed partition with the change's cells marked.

usage: eco_picture.py GDS DEF CHANGES LYP WHOLE.png DETAIL.png

The layout comes from the GDS; the added cells of the change's record are
drawn over it from their places in the DEF, gates in yellow and registers
in red. DETAIL.png shows the area that holds them.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, def_path, changes, layers, whole, detail = sys.argv[1:7]
    added = {}
    for line in open(changes):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'added':
            added[fields[1].replace('\\', '')] = fields[2]
    if not added:
        sys.exit(f'{changes} lists no added cell')

    # places and sizes from the DEF and its units
    units = None
    sizes = {}
    places = {}
    component = re.compile(r'^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
    for line in open(def_path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        match = component.match(line)
        if match:
            name = match.group(1).replace('\\', '')
            if name in added:
                places[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
    missing = sorted(set(added) - set(places))
    if units is None or missing:
        sys.exit(f'{def_path}: no units, or the added cells {missing[:5]} are not placed')

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    scale = layout.dbu * units
    gate_layer = layout.layer(1000, 0, 'change: gates')
    register_layer = layout.layer(1001, 0, 'change: registers')
    for name, master in added.items():
        cell = layout.cell(master)
        box = cell.bbox() if cell is not None else db.Box(0, 0, 300, 1080)
        x, y, orient = places[name]
        width = box.width() if orient in ('N', 'S', 'FN', 'FS') else box.height()
        height = box.height() if orient in ('N', 'S', 'FN', 'FS') else box.width()
        shape = db.Box(int(x / scale), int(y / scale), int(x / scale) + width, int(y / scale) + height)
        layer = register_layer if master.startswith('SDF') else gate_layer
        top.shapes(layer).insert(shape)

    for layer, color in ((gate_layer, 0xf0c000), (register_layer, 0xe00000)):
        props = lay.LayerPropertiesNode()
        props.source = f'{layout.get_info(layer).layer}/0'
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(whole, 500, 980)

    marks = db.Region(top.begin_shapes_rec(gate_layer)) + db.Region(top.begin_shapes_rec(register_layer))
    area = marks.bbox().enlarged(int(4 / layout.dbu), int(4 / layout.dbu))
    view.zoom_box(area.to_dtype(layout.dbu))
    view.save_image(detail, 600, int(600 * area.height() / area.width()))
    print(f'eco picture: {len(added)} cells marked, detail {area.to_dtype(layout.dbu)} um')


if __name__ == '__main__':
    main()
