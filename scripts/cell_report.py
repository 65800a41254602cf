#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = [
    ("macro", re.compile(r"^fake")),
    ("tap", re.compile(r"^TAPCELL")),
    ("filler", re.compile(r"^(FILLER|DECAP)")),
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
    ("logic", re.compile(r".")),
]
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# spares are counted apart, so that the counted cells compare with the
# plan's estimates, which leave them out
UNCOUNTED = {"tap", "filler", "macro", "spare"}
SPARE = re.compile(r"^spare_c\d+_")


def cells_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def cells_of_verilog(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [(name, master) for master, name in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\?\S+)\s*\(", text, re.M)
            if master not in ("module", "input", "output", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path, help="a .def or a .v netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of counted cells")
    args = parser.parse_args()

    text = args.layout.read_text()
    cells = cells_of_def(text) if args.layout.suffix == ".def" else cells_of_verilog(text)
    if not cells:
        sys.exit(f"{args.layout}: no cells found")

    kinds = Counter()
    flavors = Counter()
    for name, master in cells:
        if SPARE.match(name.lstrip("\\")):
            kind = "spare"
        else:
            kind = next(kind for kind, pattern in KINDS if pattern.search(master))
        kinds[kind] += 1
        if kind in UNCOUNTED:
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavors[FLAVORS.get(match.group(1), "other") if match else "other"] += 1

    counted = sum(n for kind, n in kinds.items() if kind not in UNCOUNTED)
    print(f"{args.layout}")
    print(f"{'kind':<12}{'cells':>8}")
    for name in [kind for kind, _ in KINDS] + ["spare"]:
        if kinds[name]:
            print(f"{name:<12}{kinds[name]:>8}")
    print(f"{'counted':<12}{counted:>8}  (all but macros, taps, fillers and spares)")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if flavors[flavor]:
            print(f"{flavor:<12}{flavors[flavor]:>8}  {100.0 * flavors[flavor] / counted:5.1f}%")
    share = 100.0 * flavors["SLVT"] / counted
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% (at most {args.max_slvt:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
