#!/usr/bin/env python3
"""Ends of a metal change, from the equivalence checker's report on the base
and the patched synthesized netlists, held to the ends that the plan names."""

import argparse
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def register_name(point):
    """u_ingress.qualify[0]$_DFF_P_:data -> u_ingress.qualify[0]"""
    return point.split(":")[0].split("$")[0]


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return drivers


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def cone_registers(cells, drivers, net):
    """registers and their pins at the leaves of a net's fan-in cone"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = cells[name]
        if is_register(cell):
            found.add((name, pin))
            continue
        stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS and n)
    return found


def find_register(cells, register):
    matches = [name for name, (cell, _) in cells.items()
               if is_register(cell) and name.split("$")[0] == register]
    if len(matches) != 1:
        sys.exit(f"metal ends: {register} matches {len(matches)} registers of the netlist")
    return matches[0]


def tie_of(cells, prefix):
    """the cell of a revision bit whose output is read, and the other"""
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net] = loads.get(net, 0) + 1
    used = []
    for side, pin in (("u_high", "H"), ("u_low", "L")):
        name = f"{prefix}.{side}"
        if name not in cells:
            sys.exit(f"metal ends: {name} is not in the netlist")
        net = cells[name][1].get(pin, "")
        if net and loads.get(net, 0):
            used.append((name, pin, net))
    if len(used) != 1:
        sys.exit(f"metal ends: {prefix} has {len(used)} cells whose output is read, not one")
    return used[0]


def fanout_registers(cells, net):
    readers = {}
    for name, (cell, pins) in cells.items():
        for pin, pin_net in pins.items():
            if pin not in OUTPUT_PINS and pin_net:
                readers.setdefault(pin_net, []).append(name)
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in readers.get(net, []):
            cell, pins = cells[name]
            if is_register(cell):
                found.add(name.split("$")[0])
            else:
                stack.extend(n for p, n in pins.items() if p in OUTPUT_PINS and n)
    return found


def revision_ends(args, base, patched, found):
    lines = []
    reached = set()
    for spec in args.revision:
        prefix, first, last, suffix = re.fullmatch(r"(.*)\[(\d+):(\d+)\](.*)", spec).groups()
        for index in range(int(first), int(last) + 1):
            bit = f"{prefix}[{index}]{suffix}"
            base_name, base_pin, net = tie_of(base, bit)
            patched_name, patched_pin, _ = tie_of(patched, bit)
            if base_name == patched_name:
                continue
            lines.append(f"revision\t{index}\t{base_name}\t{base_pin}\t{patched_name}\t{patched_pin}")
            reached |= fanout_registers(base, net)
            print(f"metal ends: revision bit {index} moves from {base_name.rsplit('.', 1)[1]} to {patched_name.rsplit('.', 1)[1]}")
    if not lines:
        sys.exit("metal ends: no revision bit changes")
    if not found or not set(found) <= reached:
        sys.exit(f"metal ends: the checker finds {found}, beyond the registers that the moved bits reach")
    print(f"metal ends: {len(found)} changed endpoints, each reached from a moved bit: {', '.join(found)}")
    with open(args.ends, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("ends")
    parser.add_argument("--changed", nargs="+", default=[],
                        help="LANE=REGISTER, the registers whose next state the plan changes")
    parser.add_argument("--revision", nargs="+", default=[],
                        help="PREFIX[FIRST:LAST], the revision bits' cells, whose changed bits move to their other tie")
    parser.add_argument("--reads", nargs="+", default=[],
                        help="LANE=PREFIX[FIRST:LAST], the registers that the new term reads, bit by bit")
    args = parser.parse_args()

    report = json.load(open(args.report))
    reasons = report.get("reasons", [])
    if report.get("verdict") != "INCONCLUSIVE" or report.get("exit_code") != 2 or len(reasons) != 1 \
            or reasons[0].get("code") != "points-left":
        sys.exit(f"metal ends: the checker's answer is {report.get('verdict')} (exit {report.get('exit_code')}), "
                 "not a list of the points left")
    objects = reasons[0].get("objects", [])
    if len(objects) != reasons[0].get("objects_count") or not objects:
        sys.exit("metal ends: the checker lists fewer points than it counts")
    undecided = [item for item in objects if not item.startswith("differs ")]
    if undecided:
        sys.exit(f"metal ends: points left undecided: {undecided}")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        skipped = sum(points.get("skipped", {}).values())
        if points.get("one_sided") or points.get("open") or points.get("broken") or skipped:
            sys.exit(f"metal ends: the {design.get('role')} has unpaired, open or skipped points: {points}")
    points = [item.split(" ", 1)[1] for item in objects]
    found = sorted({register_name(point) for point in points})
    if any(not point.endswith(":data") for point in points):
        sys.exit(f"metal ends: differences beyond next-state pins: {points}")

    base = read_netlist(args.base)
    patched = read_netlist(args.patched)
    if args.revision:
        revision_ends(args, base, patched, found)
        return

    planned = dict(item.split("=", 1) for item in args.changed)
    if found != sorted(planned.values()):
        sys.exit(f"metal ends: the checker finds {found}, the plan names {sorted(planned.values())}")
    print(f"metal ends: {len(points)} changed endpoints, as planned: {', '.join(found)}")

    patched_drivers = drivers_of(patched)
    lines = []
    for lane, register in planned.items():
        base_name = find_register(base, register)
        patched_name = find_register(patched, register)
        lines.append(f"changed\t{lane}\t{base_name}\tD\t")
        cone = cone_registers(patched, patched_drivers, patched[patched_name][1]["D"])
        cone_names = {name.split("$")[0]: (name, pin) for name, pin in cone}
        for item in args.reads:
            read_lane, spec = item.split("=", 1)
            if read_lane != lane:
                continue
            prefix, first, last = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", spec).groups()
            for bit, index in enumerate(range(int(first), int(last) + 1)):
                read = f"{prefix}[{index}]"
                if read not in cone_names:
                    sys.exit(f"metal ends: {read} is not in the patched cone of {register}")
                name, pin = cone_names[read]
                base_read = find_register(base, read)
                if base[base_read][1].get(pin) in (None, ""):
                    sys.exit(f"metal ends: {base_read}/{pin} drives no net in the base netlist")
                lines.append(f"reads\t{lane}\t{base_read}\t{pin}\t{bit}")
        print(f"metal ends: {register}: {len(cone)} registers in its patched cone")

    with open(args.ends, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
