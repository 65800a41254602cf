#!/usr/bin/env python3
"""Exit 0 only if a sign-off run passed and read the layout as it stands.

usage: run_current.py REPORT.json LAYOUT
"""

import hashlib
import json
import sys
from pathlib import Path

report, layout = Path(sys.argv[1]), sys.argv[2]
if not report.is_file():
    sys.exit(f"{report} is missing")
run = json.loads(report.read_text())
if run.get("verdict") != "PASS":
    sys.exit(f"{report}: verdict {run.get('verdict')}, not PASS")
recorded = run.get("inputs", {}).get(layout)
if recorded is None:
    sys.exit(f"{report}: the run read no {layout}")
if recorded != hashlib.sha256(Path(layout).read_bytes()).hexdigest():
    sys.exit(f"{report}: {layout} has changed since the run")
print(f"{report}: PASS on {layout} as it stands")
