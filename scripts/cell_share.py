#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[name] = (kind[1].split() if kind else [], float(size[1]) * float(size[2]) if size else 0.0)
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{path}: no UNITS or COMPONENTS")
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return int(units[1]), rows, re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M)


def read_verilog(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [(name, master) for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\(", text, re.M)
            if master not in skip]


def kind_of(master, masters):
    classes, _ = masters.get(master, ([], 0.0))
    if not classes:
        return None
    if classes[0] == "BLOCK":
        return "macro"
    if "SPACER" in classes or re.match(r"(FILLER|DECAP)", master):
        return "filler"
    if "WELLTAP" in classes or "ENDCAP" in classes:
        return "tap"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=Path, required=True, help="the partition's DEF")
    parser.add_argument("--top", type=Path, required=True, help="the top's DEF, or its netlist before placement")
    parser.add_argument("--partition-module", default="mps_partition")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target, percent")
    parser.add_argument("--tolerance", type=float, required=True, help="points either side of the target")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of the cluster's cells")
    args = parser.parse_args()

    for path in [args.partition, args.top] + [Path(lef) for lef in args.lef]:
        if not path.is_file():
            sys.exit(f"{path} is missing")
    masters = read_lefs(args.lef)
    faults = []

    # utilization: cells, taps and macros over the rows
    units, rows, components = read_def(args.partition)
    if not rows:
        sys.exit(f"{args.partition}: no rows")
    x0 = min(x for x, _, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    y0 = min(y for _, y, _, _ in rows)
    row_height = min(b - a for a, b in zip(sorted({y for _, y, _, _ in rows}), sorted({y for _, y, _, _ in rows})[1:]))
    y1 = max(y for _, y, _, _ in rows) + row_height
    core = (x1 - x0) * (y1 - y0) / units ** 2
    unknown = sorted({master for _, master in components if kind_of(master, masters) is None})
    if unknown:
        sys.exit(f"{args.partition}: no LEF gives {', '.join(unknown[:5])}")
    used = sum(masters[master][1] for _, master in components if kind_of(master, masters) != "filler")
    utilization = 100.0 * used / core
    print(f"{'partition utilization':<28} {utilization:6.1f}%  of a {core:.0f} um2 core "
          f"(target {args.utilization:.0f}% within {args.tolerance} points)")
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"partition utilization {utilization:.1f}%")

    # threshold voltages over the logic cells of every level
    partition_cells = [master for _, master in components if kind_of(master, masters) == "cell"]
    top = read_def(args.top)[2] if args.top.suffix == ".def" else read_verilog(args.top)
    unknown = sorted({master for _, master in top if master != args.partition_module and kind_of(master, masters) is None})
    if unknown:
        sys.exit(f"{args.top}: no LEF gives {', '.join(unknown[:5])}")
    copies = sum(1 for _, master in top if master == args.partition_module)
    if copies != args.copies:
        faults.append(f"the top holds {copies} copies of {args.partition_module}, not {args.copies}")
    top_cells = [master for _, master in top if master != args.partition_module and kind_of(master, masters) == "cell"]
    levels = {}
    for level, cells, weight in (("partition", partition_cells, copies), ("top", top_cells, 1)):
        levels[level] = Counter()
        for master in cells:
            match = re.search(r"_ASAP7_75t_(\w+)$", master)
            levels[level][FLAVORS.get(match[1], "other") if match else "other"] += weight

    total = levels["partition"] + levels["top"]
    counted = sum(total.values())
    if not counted:
        sys.exit("no logic cells counted")
    print(f"{'cells':<28} {'partitions':>10} {'top':>8} {'cluster':>8} {'share':>7}")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if total[flavor] or flavor == "SLVT":
            print(f"{flavor:<28} {levels['partition'][flavor]:>10} {levels['top'][flavor]:>8} "
                  f"{total[flavor]:>8} {100.0 * total[flavor] / counted:6.1f}%")
    print(f"{'all but macros, taps, fill':<28} {sum(levels['partition'].values()):>10} "
          f"{sum(levels['top'].values()):>8} {counted:>8}   ({copies} partition copies)")
    share = 100.0 * total["SLVT"] / counted
    if share > args.max_slvt:
        faults.append(f"SLVT share {share:.1f}% over {args.max_slvt:.0f}%")

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} utilization {utilization:.1f}%, SLVT {share:.1f}% of the cluster's cells (at most {args.max_slvt:.0f}%)")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
