#!/usr/bin/env python3

import argparse
import csv
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# the layout tool's DEF reader stores each component's name as property 1
NAME_PROPERTY = 1

SHOWN = 10


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds compare: cannot read {path}: {error}")
    if layout.cells() == 0:
        sys.exit(f"gds compare: {path} holds no cell")
    return layout


def footprint(name):
    match = SUFFIX.search(name)
    return name[:match.start()] + "_ASAP7_75t_*" if match else name


def flavour(name):
    match = SUFFIX.search(name)
    return match[1] if match else None


def own_shapes(cell, index):
    if index is None:
        return db.Region(), Counter()
    shapes = cell.shapes(index)
    texts = Counter(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


def placements(cell):
    placed = defaultdict(list)
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
        properties = tuple(sorted((str(key), str(value)) for key, value in inst.properties().items()))
        key = (footprint(inst.cell.name), str(inst.cplx_trans), array, properties)
        placed[key].append(inst.cell.name)
    return placed


def instance_label(cell_name, key):
    names = dict(key[3])
    name = names.get(str(NAME_PROPERTY), "unnamed")
    return f"{cell_name}: {name} at {key[1]} (dbu)"


def compare_instances(cell_name, before, after, differences):
    changed = []
    count = 0
    for key in sorted(set(before) | set(after)):
        old = Counter(before.get(key, []))
        new = Counter(after.get(key, []))
        count += sum(old.values())
        same = old & new
        old -= same
        new -= same
        old = sorted(old.elements())
        new = sorted(new.elements())
        for was, now in zip(old, new):
            changed.append((dict(key[3]).get(str(NAME_PROPERTY)), was, now, key[1]))
        for was in old[len(new):]:
            differences.append(f"instance only in BEFORE, {instance_label(cell_name, key)} of {was}")
        for now in new[len(old):]:
            differences.append(f"instance only in AFTER, {instance_label(cell_name, key)} of {now}")
    return count, changed


# the swap list keeps the database's DEF escapes (g_bank\[0\]) and the GDS
# holds the names that the DEF reader unescaped, so both drop the escapes
def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_swaps(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"gds compare: cannot read {path}: {error}")
    swaps = {}
    for line, row in enumerate(rows, 2):
        if not row.get("instance") or not row.get("from") or not row.get("to"):
            sys.exit(f"gds compare: {path}:{line} has no instance, from and to")
        name = unescaped(row["instance"])
        if name in swaps:
            sys.exit(f"gds compare: {path}:{line} swaps {row['instance']} a second time")
        swaps[name] = (row["from"], row["to"])
    return swaps


def check_swaps(cell_name, path, changed, differences):
    swaps = read_swaps(path)
    unnamed = [item for item in changed if item[0] is None]
    if unnamed:
        differences.append(f"{cell_name}: {len(unnamed)} changed instances carry no name in the GDS, "
                           f"so {path} cannot be checked (first at {unnamed[0][3]})")
        return
    found = {unescaped(name): (was, now) for name, was, now, _ in changed}
    missing = sorted(set(swaps) - set(found))
    unlisted = sorted(set(found) - set(swaps))
    other = sorted(name for name in set(swaps) & set(found) if swaps[name] != found[name])
    for name in missing[:SHOWN]:
        differences.append(f"{cell_name}: {name} is swapped in {path} but does not change flavour in AFTER")
    for name in unlisted[:SHOWN]:
        differences.append(f"{cell_name}: {name} changes {found[name][0]} -> {found[name][1]}, "
                           f"which {path} does not list")
    for name in other[:SHOWN]:
        differences.append(f"{cell_name}: {name} changes {found[name][0]} -> {found[name][1]}, "
                           f"where {path} lists {swaps[name][0]} -> {swaps[name][1]}")
    if missing or unlisted or other:
        differences.append(f"{cell_name}: swap list {path}: {len(missing)} not applied, "
                           f"{len(unlisted)} not listed, {len(other)} with another master")
    else:
        print(f"swaps: {cell_name}: the {len(swaps)} instances of {path} are exactly those that changed flavour")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="the top cell, by default the single top cell of BEFORE")
    parser.add_argument("--swaps", action="append", default=[], metavar="[CELL=]TSV",
                        help="swap list of the top cell, or of CELL")
    args = parser.parse_args()
    start = time.monotonic()

    before = read(args.before)
    after = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"gds compare: database units differ ({before.dbu} against {after.dbu} um)")

    tops = [cell.name for cell in before.top_cells()]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top is None:
        sys.exit(f"gds compare: {args.before} has the top cells {', '.join(tops)}; name one with --top")
    for layout, path in ((before, args.before), (after, args.after)):
        if not layout.has_cell(top):
            sys.exit(f"gds compare: {path} has no cell {top}")
        if layout.cell(top).parent_cells():
            sys.exit(f"gds compare: {top} is placed inside another cell in {path}")

    strays = sorted(cell.name for cell in after.top_cells() if cell.name != top and cell.name not in tops)

    swap_lists = {}
    for item in args.swaps:
        cell_name, _, path = item.rpartition("=")
        swap_lists[cell_name or top] = path
    for cell_name in swap_lists:
        if not before.has_cell(cell_name) or not after.has_cell(cell_name):
            sys.exit(f"gds compare: --swaps names {cell_name}, which is not in both files")

    # cells of either file, compared where both hold the name
    before_names = {cell.name for cell in before.each_cell()}
    after_names = {cell.name for cell in after.each_cell()}
    common = sorted(before_names & after_names)
    differences = [f"{name} is a top cell of AFTER alone" for name in strays]
    for name in sorted(before_names ^ after_names):
        side = "BEFORE" if name in before_names else "AFTER"
        if flavour(name) is None:
            differences.append(f"cell {name} is only in {side}")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    before_index = {(info.layer, info.datatype): index
                    for index, info in zip(before.layer_indexes(), before.layer_infos())}
    after_index = {(info.layer, info.datatype): index
                   for index, info in zip(after.layer_indexes(), after.layer_infos())}

    # own shapes per layer
    shape_faults = defaultdict(list)
    for name in common:
        old_cell = before.cell(name)
        new_cell = after.cell(name)
        for layer in layers:
            old_region, old_texts = own_shapes(old_cell, before_index.get(layer))
            new_region, new_texts = own_shapes(new_cell, after_index.get(layer))
            if old_region.is_empty() and new_region.is_empty() and not old_texts and not new_texts:
                continue
            change = old_region ^ new_region
            if not change.is_empty():
                box = change.bbox().to_dtype(before.dbu)
                shape_faults[name].append(f"{layer[0]}/{layer[1]} differs over {change.area() * before.dbu ** 2:.4f} um2 "
                                          f"within {box}")
            if old_texts != new_texts:
                shape_faults[name].append(f"{layer[0]}/{layer[1]} labels differ "
                                          f"({sum((old_texts - new_texts).values())} only in BEFORE, "
                                          f"{sum((new_texts - old_texts).values())} only in AFTER)")

    # instances per cell, the flavour suffix aside
    instances = 0
    changes = Counter()
    changed_by_cell = {}
    instance_faults = []
    for name in common:
        count, changed = compare_instances(name, placements(before.cell(name)), placements(after.cell(name)),
                                           instance_faults)
        instances += count
        changed_by_cell[name] = changed
        for _, was, now, _ in changed:
            changes[f"{flavour(was)}->{flavour(now)}"] += 1

    print(f"gds compare: {args.before} against {args.after}, top {top}")
    print(f"cells compared: {len(common)} ({len(before_names)} in BEFORE, {len(after_names)} in AFTER)")
    only_after = sorted(after_names - before_names)
    only_before = sorted(before_names - after_names)
    if only_after:
        print(f"flavour cells only in AFTER: {len(only_after)} ({', '.join(only_after[:SHOWN])})")
    if only_before:
        print(f"flavour cells only in BEFORE: {len(only_before)} ({', '.join(only_before[:SHOWN])})")
    print(f"layers compared: {len(layers)} ({' '.join(f'{layer}/{datatype}' for layer, datatype in layers)})")
    print(f"instances compared: {instances}")
    for name in common:
        if changed_by_cell[name]:
            kinds = Counter(f"{flavour(was)}->{flavour(now)}" for _, was, now, _ in changed_by_cell[name])
            print(f"flavour changes in {name}: {sum(kinds.values())} "
                  f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    print(f"flavour changes: {sum(changes.values())} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(changes.items())) or 'none'})")

    for cell_name, path in swap_lists.items():
        check_swaps(cell_name, path, changed_by_cell[cell_name], differences)

    for name in sorted(shape_faults, key=lambda name: name != top):
        for line in shape_faults[name]:
            differences.append(f"{name}: {line}")
    if len(instance_faults) > SHOWN:
        differences.extend(instance_faults[:SHOWN])
        differences.append(f"instances: {len(instance_faults)} differ in all")
    else:
        differences.extend(instance_faults)

    print(f"time: {time.monotonic() - start:.1f} s")
    if differences:
        for line in differences:
            print(f"FAIL {line}")
        sys.exit(1)
    print("PASS the layouts differ only in the flavours of placed cells")


if __name__ == "__main__":
    main()
