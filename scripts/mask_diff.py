"""The layers on which two layouts of one level differ, from an XOR of
their flattened shapes layer by layer.

usage: mask_diff.py BASE.gds CHANGED.gds [--tiles N]

Prints one line a layer (datatype included) with the area that differs, and
the count of layers that differ. A layer present in one layout alone
counts as differing.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    if base.top_cell().name != changed.top_cell().name:
        sys.exit(f"the top cells differ: {base.top_cell().name} and {changed.top_cell().name}")

    keys = {}
    for layout_index, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[layout_index] = index

    differing = 0
    for (layer, datatype), (base_index, changed_index) in sorted(keys.items()):
        regions = []
        for layout, index in ((base, base_index), (changed, changed_index)):
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
                region.merged_semantics = True
            regions.append(region)
        regions[0].threads = args.threads
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        if not difference.is_empty():
            differing += 1
        print(f"{layer}/{datatype:<4} {'differs' if not difference.is_empty() else 'same':<8} {area:12.4f} um2")
    print(f"{differing} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
