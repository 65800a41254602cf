#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def read_bumps(text):
    """Rows of name, net, column, row, centre and size from the bump map that sign-off feeds the grid from."""
    size = re.search(r"^# (\d+) x (\d+) bumps at a ([\d.]+) um pitch, ([\d.]+) um wide", text, re.M)
    if not size:
        raise ValueError("no array line (columns x rows, pitch, width)")
    columns, rows, width = int(size[1]), int(size[2]), float(size[4])
    found = []
    net = None
    for line in text.splitlines():
        section = re.match(r"^sources\.(\w+) = \[", line)
        bump = re.match(r"^\s*# bump (\d+),(\d+) at \(([-\d.]+), ([-\d.]+)\)", line)
        if section:
            net = section[1]
        elif bump:
            if net is None:
                raise ValueError(f"a bump outside any net: {line.strip()}")
            column, row = int(bump[1]), int(bump[2])
            found.append((f"bump_{column}_{row}", net, column, row, float(bump[3]), float(bump[4]), width, width))
    if len(found) != columns * rows:
        raise ValueError(f"{len(found)} bumps, where the array has {columns} x {rows}")
    return sorted(found, key=lambda entry: (entry[3], entry[2]))


def table(rows):
    lines = ["name,net,column,row,centre_x_um,centre_y_um,width_um,height_um"]
    lines += [f"{name},{net},{column},{row},{x:.3f},{y:.3f},{width:.3f},{height:.3f}"
              for name, net, column, row, x, y, width, height in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", type=Path, help="the bump map in TOML that the top's sign-off run read")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        rows = read_bumps(args.bumps.read_text())
    except ValueError as fault:
        sys.exit(f"{args.bumps}: {fault}")
    args.out.write_text(table(rows))
    print(f"bumps: {args.out}, {len(rows)} bumps, " + ", ".join(
        f"{sum(1 for row in rows if row[1] == net)} {net}" for net in sorted({row[1] for row in rows})))


if __name__ == "__main__":
    main()
