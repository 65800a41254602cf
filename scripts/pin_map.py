#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# port groups, first match wins
GROUPS = [
    (r"^core(\d)_rec(\d)_", "core{0}_rec{1}_*"),
    (r"^evt_", "evt_*"),
    (r"^spill_", "spill_*"),
    (r"^axi_(clk|rst_n)$", "axi_{0}"),
    (r"^axi_", "axi_* (AXI4-Lite)"),
    (r"^scan_in\[(\d+)\]$", "scan_in"),
    (r"^scan_out\[(\d+)\]$", "scan_out"),
    (r"^mbist_", "mbist_*"),
    (r"^(\w+)$", "{0}"),
]


def group_of(name):
    for pattern, label in GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for block in re.split(r"\n\s*-\s+", section[1])[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block
        if not layer or not place:
            sys.exit(f"{path}: pin {name} has no layer or place")
        pins.append((name, layer[1], int(place[1]), int(place[2]), special))
    return units, die, pins


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="the routed top's DEF")
    parser.add_argument("--partition-lef", type=Path, help="the partition's abstract, to line up the record pins")
    parser.add_argument("--partition", default="mps_partition")
    args = parser.parse_args()

    for path in [args.def_file] + ([args.partition_lef] if args.partition_lef else []):
        if not path.is_file():
            sys.exit(f"{path} is missing")
    units, die, pins = read_pins(args.def_file)
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(pins)} pins")

    groups = defaultdict(list)
    for name, layer, x, y, special in pins:
        if special:
            print(f"{name:<8} supply pin, {layer}")
            continue
        groups[(edge_of(x, y, die), group_of(name))].append((name, layer, x, y))

    # along the edge: x on south and north, y on west and east
    print(f"{'edge':<6} {'group':<22} {'pins':>5} {'from um':>9} {'to um':>9}  layers")
    for (edge, group), members in sorted(groups.items(), key=lambda item: (item[0][0], min(
            m[2] if item[0][0] in ("south", "north") else m[3] for m in item[1]))):
        along = [x if edge in ("south", "north") else y for _, _, x, y in members]
        layers = ",".join(sorted({layer for _, layer, _, _ in members}))
        print(f"{edge:<6} {group:<22} {len(members):>5} {min(along) / units:>9.3f} {max(along) / units:>9.3f}  {layers}")

    if not args.partition_lef:
        return 0

    # each record pin against the partition pin that it feeds
    text = args.def_file.read_text()
    placed = re.findall(rf"^\s*-\s+(\S+)\s+{args.partition}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        text, re.M)
    lef = args.partition_lef.read_text()
    lef_pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1", lef, re.S | re.M):
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if rect:
            lef_pins[name] = (float(rect[1]) + float(rect[3])) / 2
    width = float(re.search(rf"MACRO\s+{args.partition}.*?SIZE\s+([\d.]+)\s+BY", lef, re.S)[1])
    worst, matched, faults = 0.0, 0, []
    for copy, (instance, x, y, orient) in enumerate(sorted(placed, key=lambda entry: int(entry[1]))):
        if orient != "N":
            faults.append(f"{instance} is placed {orient}")
            continue
        print(f"{instance:<14} x {int(x) / units:.3f} to {int(x) / units + width:.3f} um, y {int(y) / units:.3f} um")
        for name, layer, px, py, _ in [pin for pin in pins if re.match(rf"core{copy}_rec\d_", pin[0])]:
            inner = re.sub(rf"^core{copy}_", "", name)
            if inner not in lef_pins:
                faults.append(f"{name}: no partition pin {inner}")
                continue
            offset = px / units - (int(x) / units + lef_pins[inner])
            worst = max(worst, abs(offset))
            matched += 1
    print(f"{matched} record pins, at most {worst:.3f} um across from their partition pin")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
