#!/usr/bin/env python3

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


def read_nodes(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"{path} holds no nodes")
    return [(row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
            for row in rows]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    lines = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(lines, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0, 0, 160), (0, 170, 80), (240, 220, 0), (220, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return [round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", type=Path, help="the sign-off run's RAIL.voltage.csv")
    parser.add_argument("--supply-log", type=Path, required=True, help="the run's log of the power rail, which gives the supply")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose drop is a rise above 0 V")
    parser.add_argument("--scale", type=float, required=True, help="peak power over the workload's")
    parser.add_argument("--points", type=int, default=20)
    parser.add_argument("--picture", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    supply = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)", args.supply_log.read_text())
    if not supply or float(supply[1]) <= 0:
        sys.exit(f"{args.supply_log} gives no supply voltage")
    supply = float(supply[1])
    nodes = read_nodes(args.voltages)
    drops = [(voltage if args.ground else supply - voltage) for *_, voltage in nodes]
    worst = max(drops)

    # worst points, at the workload and scaled, since static drop follows the current
    ranked = sorted(range(len(nodes)), key=lambda index: -drops[index])[:args.points]
    lines = [f"{args.voltages.name}: supply {supply:g} V, {len(nodes)} nodes, worst drop {worst * 1e3:.2f} mV "
             f"({worst / supply * 100:.3f}%), {worst * args.scale * 1e3:.2f} mV ({worst * args.scale / supply * 100:.3f}%) "
             f"at {args.scale:g} times",
             "",
             f"{'instance':<40} {'layer':<5} {'x um':>9} {'y um':>9} {'mV':>7} {'%':>7} {'mV x' + format(args.scale, 'g'):>9}"]
    for index in ranked:
        name, layer, x, y, _ = nodes[index]
        lines.append(f"{name:<40} {layer:<5} {x:>9.3f} {y:>9.3f} {drops[index] * 1e3:>7.2f} "
                     f"{drops[index] / supply * 100:>7.3f} {drops[index] * args.scale * 1e3:>9.2f}")
    lines.append("")
    lines.append(f"picture {args.picture.name}: worst drop of the nodes under each pixel, blue at 0 through green "
                 f"and yellow to red at {worst * 1e3:.2f} mV ({worst * args.scale * 1e3:.2f} mV at {args.scale:g} times); "
                 "grey where no cell pin lies, white squares round the five worst points; north is up")
    args.table.write_text("\n".join(lines) + "\n")

    # drop map
    width_um = max(x for _, _, x, _, _ in nodes)
    height_um = max(y for _, _, _, y, _ in nodes)
    per_um = min(2.0, 700 / max(width_um, height_um))
    width = int(width_um * per_um) + 1
    height = int(height_um * per_um) + 1
    cells = [-1.0] * (width * height)
    for (_, _, x, y, _), drop in zip(nodes, drops):
        cell = (height - 1 - int(y * per_um)) * width + int(x * per_um)
        cells[cell] = max(cells[cell], drop)
    pixels = []
    for drop in cells:
        pixels.extend((90, 90, 90) if drop < 0 else colour(drop / worst if worst > 0 else 0.0))

    # white squares round the five worst points, since a block's pin is a single node
    for index in ranked[:5]:
        _, _, x, y, _ = nodes[index]
        column, row = int(x * per_um), height - 1 - int(y * per_um)
        for offset in range(-4, 5):
            for a, b in ((column + offset, row - 4), (column + offset, row + 4), (column - 4, row + offset), (column + 4, row + offset)):
                if 0 <= a < width and 0 <= b < height:
                    pixels[(b * width + a) * 3:(b * width + a) * 3 + 3] = [255, 255, 255]
    write_png(args.picture, width, height, pixels)
    print(f"ir: {args.table} and {args.picture}, worst {worst * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
