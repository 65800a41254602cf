#!/usr/bin/env python3
"""The DRC windows that hold a metal change's used spares and rerouted
wires, and which draws of the sign-off's drc check judged each of them.

usage: drc_windows.py FINAL.def CHANGES.tsv CELLS.lef... --grid COLUMNS ROWS --draws LABEL=DRC_FOLDER...

The die is cut into the grid of windows that the check draws from. A
window that a draw judged is found from the window's clipped GDS:
the extent of its M3 shapes across and of its M2 shapes up, less the clip's
halo; a window that holds shapes on one side alone, or no M2 or M3 shapes
(over a partition's abstract at the top), is not placed, and counts for no
window of the change. Exit 1 while a
window of the change is left unjudged.
"""

import argparse
import glob
import re
import sys
from pathlib import Path

import klayout.db as db

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def change_boxes(def_path, changes, sizes):
    used, nets = set(), set()
    for line in Path(changes).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "spare":
            used.add(fields[1].replace("\\", ""))
        elif fields[0] == "net":
            nets.add(fields[1].replace("\\", ""))
        elif fields[0] == "revision":
            used.update(name.replace("\\", "") for name in (fields[2], fields[4]))
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    boxes = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for line in components.splitlines():
        match = COMPONENT.match(line)
        if match and match.group(1).replace("\\", "") in used:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append(("spare " + match.group(1).replace("\\", ""), x, y, x + width, y + height))
    found = set()
    net_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", net_section, re.S | re.M):
        name = entry.group(1).replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            points = []
            for x, y in POINT.findall(piece):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) == 1:
                points.append(points[0])
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append(("net " + name, min(x0, x1) / units, min(y0, y1) / units,
                              max(x0, x1) / units, max(y0, y1) / units))
    missing = sorted(used - {box[0][6:] for box in boxes if box[0].startswith("spare ")}) + sorted(nets - found)
    if missing:
        sys.exit(f"{def_path}: the change's cells or nets {missing[:5]} are not found")
    return die, boxes


def windows_of(box, die, columns, rows):
    _, x0, y0, x1, y1 = box
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    first_column = max(0, int((x0 - die[0]) // width))
    last_column = min(columns - 1, int((x1 - die[0]) // width))
    first_row = max(0, int((y0 - die[1]) // height))
    last_row = min(rows - 1, int((y1 - die[1]) // height))
    return {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}


def judged(folder, die, columns, rows, halo=0.6):
    """grid windows whose middle lies inside a drawn window: across, the
    extent of its M3 shapes, and up, of its M2 shapes, less the clip's halo;
    a window cut where one side holds no shapes places no grid window"""
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    found = set()
    unplaced = 0
    paths = glob.glob(str(Path(folder) / "window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window GDS of a drc draw")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in ((20, 0), (30, 0)):
                boxes[info.layer] = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if 20 not in boxes or 30 not in boxes:
            unplaced += 1
            continue
        x0, x1 = boxes[30].left + halo, boxes[30].right - halo
        y0, y1 = boxes[20].bottom + halo, boxes[20].top - halo
        placed = {(column, row) for column in range(columns) for row in range(rows)
                  if x0 <= die[0] + (column + 0.5) * width <= x1 and y0 <= die[1] + (row + 0.5) * height <= y1}
        if not placed:
            unplaced += 1
        found |= placed
    return found, len(paths), unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("changes")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--grid", type=int, nargs=2, required=True)
    parser.add_argument("--draws", nargs="+", required=True)
    args = parser.parse_args()
    columns, rows = args.grid

    die, boxes = change_boxes(args.def_path, args.changes, read_sizes(args.lefs))
    needed = {}
    for box in boxes:
        for window in windows_of(box, die, columns, rows):
            needed.setdefault(window, set()).add(box[0].split()[0])
    draws = []
    for item in args.draws:
        label, _, folder = item.partition("=")
        windows, count, unplaced = judged(folder, die, columns, rows)
        draws.append((label, windows, count, unplaced))

    print(f"{len(needed)} of {columns * rows} windows hold the change")
    print(f"{'window':<10} {'holds':<12} judged by")
    unjudged = []
    for window in sorted(needed, key=lambda item: (item[1], item[0])):
        by = [label for label, windows, _, _ in draws if window in windows]
        if not by:
            unjudged.append(window)
        print(f"{window[0]},{window[1]:<7} {'+'.join(sorted(needed[window])):<12} {', '.join(by) or 'none'}")
    for label, windows, count, unplaced in draws:
        print(f"draw {label}: {count} windows cut, {len(windows)} placed on the grid ({unplaced} not placed), "
              f"{len(windows & set(needed))} of the change's")
    if unjudged:
        print(f"OPEN {len(unjudged)} of the change's windows are unjudged: {unjudged}")
        return 1
    print(f"PASS every window of the change was judged by at least one draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
