#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# what added a cell, by the name that the step gives it, else by its master
ORIGINS = [
    ("taps and end caps", re.compile(r"^(TAP_|PHY_)"), None),
    ("fill", re.compile(r"^FILLER_"), None),
    ("spares", re.compile(r"^spare_c\d+_"), None),
    ("ties", None, re.compile(r"^TIE")),
    ("port buffers", re.compile(r"^(input|output)\d+$"), None),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|sram_clock|partition_clock_delay|axi_clock_delay)"), None),
    ("hold repair", re.compile(r"^hold\d+$"), None),
    ("design and setup repair", re.compile(r"^(rebuffer|split|remap|wire|max_cap|max_length|load_slew|gate_clone|clone)\d*"), None),
]
KINDS = [
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("flop", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("tie", re.compile(r"^TIE")),
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("macro", re.compile(r"^(fake|mps_)")),
    ("logic", re.compile(r".")),
]


def read_def(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section.group(1), re.M):
            nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return cells, nets


def read_verilog(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            cells[name.replace("\\", "")] = master
    return cells


def origin_of(name, master):
    plain = name.replace("\\", "")
    for origin, name_pattern, master_pattern in ORIGINS:
        if name_pattern and name_pattern.search(plain):
            return origin
        if master_pattern and master_pattern.search(master):
            return origin
    return "netlist"


def kind_of(master):
    return next(kind for kind, pattern in KINDS if pattern.search(master))


def hold_targets(cells, nets):
    """each hold buffer's end: a scan input (SI), another pin, or a port"""
    drivers = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif pin in ("Y", "H", "L", "QN", "Q"):
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    ends = Counter()
    strings = Counter()
    for name, master in cells.items():
        if origin_of(name, master) != "hold repair":
            continue
        # follow the buffers downstream to the first pin that is no buffer
        net = drivers.get((name, "Y"))
        seen = 0
        while net is not None and seen < 100:
            sinks = loads.get(net, [])
            following = [inst for inst, pin in sinks if inst in cells and origin_of(inst, cells[inst]) == "hold repair"]
            if len(sinks) == 1 and following:
                net = drivers.get((following[0], "Y"))
                seen += 1
                continue
            break
        sinks = loads.get(net, []) if net else []
        if any(pin == "SI" for _, pin in sinks):
            ends["scan input"] += 1
        elif any(inst == "PIN" for inst, _ in sinks):
            ends["port"] += 1
        else:
            ends["data input"] += 1
    # strings: hold buffers in a row ahead of one scan input
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    for (inst, pin), net in pin_nets.items():
        if pin != "SI":
            continue
        count = 0
        driver = [d for d, p in nets.get(net, []) if p == "Y" and d in cells and origin_of(d, cells[d]) == "hold repair"]
        while driver and count < 100:
            count += 1
            net = pin_nets.get((driver[0], "A"))
            driver = [d for d, p in nets.get(net, []) if p == "Y" and d in cells and origin_of(d, cells[d]) == "hold repair"]
        strings[count] += 1
    return ends, strings


def main():
    parser = argparse.ArgumentParser(description="cells that each stage adds, by origin and kind")
    parser.add_argument("synth", type=Path, help="synthesized netlist")
    parser.add_argument("stages", type=Path, nargs="+", help="stage DEFs in flow order")
    parser.add_argument("--hold", action="store_true", help="trace the last stage's hold buffers")
    args = parser.parse_args()

    previous = read_verilog(args.synth)
    if not previous:
        sys.exit(f"{args.synth}: no cells found")
    print(f"{'stage':<12}{'origin':<26}{'kind':<10}{'added':>8}{'removed':>9}")
    synthesized = sum(1 for master in previous.values() if kind_of(master) != "macro")
    print(f"{'synthesis':<12}{'netlist':<26}{'cells':<10}{synthesized:>8}{'':>9}")
    nets = {}
    for path in args.stages:
        cells, nets = read_def(path)
        added = Counter()
        removed = Counter()
        for name in cells.keys() - previous.keys():
            added[(origin_of(name, cells[name]), kind_of(cells[name]))] += 1
        for name in previous.keys() - cells.keys():
            removed[(origin_of(name, previous[name]), kind_of(previous[name]))] += 1
        swapped = sum(1 for name in cells.keys() & previous.keys() if cells[name] != previous[name])
        for key in sorted(added.keys() | removed.keys()):
            print(f"{path.stem:<12}{key[0]:<26}{key[1]:<10}{added[key]:>8}{removed[key]:>9}")
        if swapped:
            print(f"{path.stem:<12}{'resized or swapped':<26}{'':<10}{swapped:>8}{'':>9}")
        previous = cells

    # spares are left out of the count that the estimates are held to
    counted = Counter()
    for name, master in previous.items():
        kind = kind_of(master)
        if kind not in ("tap", "fill", "macro"):
            counted[origin_of(name, master)] += 1
    spares = counted.pop("spares", 0)
    print(f"{'last stage':<12}{'counted cells':<26}{'':<10}{sum(counted.values()):>8}  (spares apart)")
    for origin, count in sorted(counted.items(), key=lambda item: -item[1]):
        print(f"{'':<12}{origin:<26}{'':<10}{count:>8}")
    print(f"{'':<12}{'spares, not counted':<26}{'':<10}{spares:>8}")

    if args.hold:
        if not nets:
            sys.exit(f"{args.stages[-1]}: no NETS section to trace")
        ends, strings = hold_targets(previous, nets)
        print("hold buffers by the pin that they delay")
        for end, count in ends.most_common():
            print(f"  {end:<24}{count:>8}")
        print("scan inputs by hold buffers ahead of them")
        for count in sorted(strings):
            print(f"  {count:>3} buffers{'':<14}{strings[count]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
