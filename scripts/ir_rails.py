#!/usr/bin/env python3
"""Hold each rail's static drop in a sign-off run to a bound.

usage: ir_rails.py RUN_FOLDER RAIL=MAX_PCT ...
"""

import json
import re
import sys
from pathlib import Path

run = Path(sys.argv[1])
report = run / "report.json"
if not report.is_file():
    sys.exit(f"FAIL {report} is missing")
items = {item["name"]: item["text"] for item in json.loads(report.read_text())["checks"].get("ir", {}).get("items", [])}
failed = 0
for bound in sys.argv[2:]:
    rail, limit = bound.split("=")
    text = items.get(f"drop/{rail}")
    match = re.match(r"([\d.]+) %", text or "")
    if not match:
        print(f"FAIL {run.name} {rail}: no drop in {report}")
        failed += 1
        continue
    drop = float(match.group(1))
    verdict = "PASS" if drop <= float(limit) else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {run.name} {rail}: {drop:.5f} %, at most {float(limit):.5f} %")
sys.exit(1 if failed else 0)
