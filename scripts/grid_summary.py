#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
VIA = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+0\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+BLOCK", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def read_grid(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"{path}: no rows")
    heights = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows), heights[0], max(row[0] + row[2] * row[3] for row in rows),
            heights[-1] + min(b - a for a, b in zip(heights, heights[1:])))

    # macros, to tell the vias over them from the rest
    blocks = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for master, x, y, orient in re.findall(
            r"^\s*-\s+\S+\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[1], re.M):
        if master in sizes:
            width, height = (round(size * units) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((master, int(x), int(y), int(x) + width, int(y) + height))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section[1] if section else "", re.M):
        vias[name] = body

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS")
    wires, placed = defaultdict(list), defaultdict(Counter)
    for block in re.split(r"\n\s*-\s+", section[1])[1:]:
        net = block.split()[0]
        for layer, width, shape, x0, y0, x1, y1 in WIRE.findall(block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires[(net, layer, shape)].append((int(width), int(x0), int(y0), int(x1), int(y1)))
        for layer, x, y, name in VIA.findall(block):
            x, y = int(x), int(y)
            over = next((master for master, x0, y0, x1, y1 in blocks if x0 <= x <= x1 and y0 <= y <= y1), "")
            placed[net][(name, over)] += 1
    return units, core, wires, placed, vias


def cut_rule(body):
    rule = re.search(r"CUTSIZE (\d+) (\d+).*?LAYERS \S+ (\S+) \S+.*?CUTSPACING (\d+) (\d+).*?ROWCOL (\d+) (\d+)", body)
    if rule:
        width, height, cut, space_x, space_y, rows, columns = rule.groups()
        return cut, f"{rows} x {columns} cuts of {width} x {height} nm, pitch {int(width) + int(space_x)} x {int(height) + int(space_y)} nm"
    cuts = re.findall(r"RECT (V\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if cuts:
        xs = sorted({int(x0) for _, x0, _, _, _ in cuts})
        ys = sorted({int(y0) for _, _, y0, _, _ in cuts})
        width = int(cuts[0][3]) - int(cuts[0][1])
        height = int(cuts[0][4]) - int(cuts[0][2])
        pitch = xs[1] - xs[0] if len(xs) > 1 else ys[1] - ys[0] if len(ys) > 1 else 0
        return cuts[0][0], f"{len(ys)} x {len(xs)} cuts of {width} x {height} nm, pitch {pitch} nm"
    return "?", "no cut geometry"


def runs(gaps, units):
    # gaps between straps of one net, as counts of equal steps
    text, previous, count = [], None, 0
    for gap in gaps + [None]:
        if gap == previous:
            count += 1
            continue
        if previous is not None:
            text.append(f"{count} x {previous / units:.3f}" if count > 1 else f"{previous / units:.3f}")
        previous, count = gap, 1
    return ", ".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grids", nargs="+", type=Path, help="DEF of each level after the grid stage")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the macros, to count the vias over them")
    args = parser.parse_args()

    for path in args.grids + [Path(lef) for lef in args.lef]:
        if not path.is_file():
            sys.exit(f"{path} is missing")
    sizes = read_block_sizes(args.lef)
    for path in args.grids:
        units, core, wires, placed, vias = read_grid(path, sizes)
        print(f"{path}: core {core[0] / units:.3f}, {core[1] / units:.3f} to {core[2] / units:.3f}, {core[3] / units:.3f} um")
        for (net, layer, shape), members in sorted(wires.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
            vertical = sum(1 for member in members if member[1] == member[3]) * 2 > len(members)
            positions = sorted({member[1] if vertical else member[2] for member in members})
            lengths = [abs(member[4] - member[2]) if vertical else abs(member[3] - member[1]) for member in members]
            widths = "/".join(f"{width / units:.3f}" for width in sorted({member[0] for member in members}))
            origin = core[0] if vertical else core[1]
            print(f"  {net} {layer} {shape.lower()} {'vertical' if vertical else 'horizontal'}: {len(positions)} at "
                  f"{positions[0] / units:.3f} to {positions[-1] / units:.3f} um ({(positions[0] - origin) / units:.3f} "
                  f"from the core), width {widths}, {min(lengths) / units:.3f} to {max(lengths) / units:.3f} um long")
            if shape == "STRIPE":
                print(f"      steps {runs([b - a for a, b in zip(positions, positions[1:])], units)}")
        for net in sorted(placed):
            for (name, over), count in sorted(placed[net].items(), key=lambda item: (cut_rule(vias.get(item[0][0], ""))[0], item[0])):
                layer, rule = cut_rule(vias.get(name, ""))
                where = f" over {over}" if over else ""
                print(f"  {net} {layer} {count} vias{where}: {rule} ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
