#!/usr/bin/env python3
"""Hold the leakage figures of make leakage to their bounds."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, type=Path)
parser.add_argument("bounds", nargs="+", help="LEVEL:CORNER:MAX_MW")
args = parser.parse_args()

failed = 0
for bound in args.bounds:
    level, corner, limit = bound.split(":")
    path = args.dir / f"{level}_{corner}.txt"
    if not path.is_file():
        print(f"FAIL leakage {level} at {corner}: {path} is missing")
        failed += 1
        continue
    lines = path.read_text().splitlines()
    match = [re.fullmatch(rf"leakage {level} {corner} (\S+) mW", line) for line in lines]
    values = [float(m.group(1)) for m in match if m]
    if len(values) != 1 or len(lines) != 1:
        print(f"FAIL leakage {level} at {corner}: no single figure in {path}")
        failed += 1
        continue
    value = values[0] * 1e3
    limit_uw = float(limit) * 1e3
    verdict = "PASS" if value <= limit_uw else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} leakage {level} at {corner}: {value:.1f} uW, bound {limit_uw:.1f} uW")

sys.exit(1 if failed else 0)
