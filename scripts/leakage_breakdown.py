#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
COLUMNS = ["SLVT", "LVT", "RVT", "none"]
KINDS = ["flip-flops", "clock tree", "clock gates", "hold buffers", "port buffers", "spares", "ties",
         "logic", "macros"]
HEADER = ["instance", "cell", "library", "clock_output", "leakage_w"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")

# the tree builder's cells, and the buffers that the clock tree stages of
# both levels insert by hand
TREE_NAMES = re.compile(r"^(clkbuf|clkload|sram_clock_buffer|sram_clock_feed|axi_clock_delay|partition_clock_delay)")


def flavor(cell, library):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        return "none"
    name = FLAVORS[match[1]]
    if f"_{name}_" not in library:
        raise ValueError(f"cell {cell} comes from library {library}, not an {name} one")
    return name


def kind(instance, cell, clock_output):
    name = instance.rsplit("/", 1)[-1]
    if not re.search(r"_ASAP7_75t_", cell):
        return "macros"
    if name.startswith("spare"):
        return "spares"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "flip-flops"
    if TREE_NAMES.match(name) or clock_output:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    return "logic"


def read_table(path):
    rows = []
    design = None
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, not {HEADER}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[0] == "# design":
                design = float(fields[1])
                continue
            if design is not None or len(fields) != 5 or fields[3] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                leakage = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed leakage {fields[4]!r}") from None
            rows.append((fields[0], fields[1], fields[2], fields[3] == "1", leakage))
    if design is None:
        raise ValueError(f"{path}: no design total, so the table is cut short")
    return rows, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance leakage from scripts/leakage_breakdown.tcl")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        rows, design = read_table(args.table)
    except (OSError, ValueError) as error:
        sys.exit(f"leakage breakdown: {error}")

    count = defaultdict(int)
    power = defaultdict(float)
    physical = defaultdict(int)
    errors = []
    by_net = 0
    for instance, cell, library, clock_output, leakage in rows:
        if library == "-":
            if PHYSICAL.match(cell):
                physical[PHYSICAL.match(cell)[1]] += 1
            else:
                errors.append(f"{instance} ({cell}) has no timing view")
            continue
        try:
            column = flavor(cell, library)
        except ValueError as error:
            errors.append(f"{instance}: {error}")
            continue
        group = kind(instance, cell, clock_output)
        if group == "clock tree" and not TREE_NAMES.match(instance.rsplit("/", 1)[-1]):
            by_net += 1
        count[group, column] += 1
        power[group, column] += leakage * 1e6
    if errors:
        sys.exit(f"leakage breakdown: {len(errors)} instances in error: " + "; ".join(errors[:10]))

    total = sum(power.values())
    if abs(total - design * 1e6) > 1e-4 * max(1.0, abs(design * 1e6)):
        sys.exit(f"leakage breakdown: instances add up to {total:.4f} uW, the design to {design * 1e6:.4f} uW")

    columns = [column for column in COLUMNS if any(count[group, column] for group in KINDS)]
    if args.title:
        print(args.title)
    heading = f"{'kind':<14}" + "".join(f"{column + ' n':>10}{column + ' uW':>11}" for column in columns)
    print(heading + f"{'total n':>10}{'total uW':>11}{'share':>8}")
    for group in KINDS + ["total"]:
        groups = KINDS if group == "total" else [group]
        cells = [sum(count[g, column] for g in groups) for column in columns]
        watts = [sum(power[g, column] for g in groups) for column in columns]
        if not sum(cells):
            continue
        line = f"{group:<14}" + "".join(f"{n:>10}{w:>11.3f}" for n, w in zip(cells, watts))
        share = 100.0 * sum(watts) / total if total else 0.0
        print(line + f"{sum(cells):>10}{sum(watts):>11.3f}{share:>7.1f}%")
    print(f"physical cells without a view, counted as zero: {sum(physical.values())}"
          + "".join(f", {name} {number}" for name, number in sorted(physical.items())))
    print(f"clock tree cells found by their clock net alone: {by_net}")
    print(f"design total from the timer: {design * 1e6:.3f} uW")


if __name__ == "__main__":
    main()
