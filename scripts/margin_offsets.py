#!/usr/bin/env python3
"""Compare the recovery session's setup slack at each endpoint with a
sign-off run's, and print how much more the session reads (its optimism)
over the endpoints that sign-off puts within a window of its worst slack.

usage: margin_offsets.py SESSION.tsv SIGNOFF_RUN [--window PS] [--prefix P]
"""

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("session", type=Path)
parser.add_argument("run", type=Path)
parser.add_argument("--window", type=float, default=100.0)
parser.add_argument("--pins", action="store_true", help="compare partition pins u_partition*/PIN with the flat session")
args = parser.parse_args()

session = {}
for number, line in enumerate(args.session.read_text().splitlines(), 1):
    fields = line.split("\t")
    if len(fields) != 2:
        sys.exit(f"{args.session}:{number}: unparsed line")
    session[fields[0]] = float(fields[1])

signoff = {}
report = args.run / "timing/func/SS/sta.tsv"
for line in report.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] != "slack" or fields[1] != "max":
        continue
    if len(fields) < 6:
        sys.exit(f"{report}: unparsed slack line {line!r}")
    slack = float(fields[4]) * 1e3
    signoff[fields[5]] = min(slack, signoff.get(fields[5], slack))
if not signoff:
    sys.exit(f"{report}: no setup slack")

worst = min(signoff.values())
near = {pin: slack for pin, slack in signoff.items() if slack <= worst + args.window}
if args.pins:
    near = {pin: slack for pin, slack in near.items() if pin.startswith("u_partition") and pin.count("/") == 1}
pairs = [(session[pin] - slack, pin, session[pin], slack) for pin, slack in near.items() if pin in session]
missing = [pin for pin in near if pin not in session]
if not pairs:
    sys.exit("no endpoint in both")
pairs.sort()
print(f"sign-off worst {worst:.1f} ps; {len(pairs)} endpoints within {args.window:.0f} ps of it in both, "
      f"{len(missing)} missing from the session")
print(f"session minus sign-off: least {pairs[0][0]:.1f} ps ({pairs[0][1]}), "
      f"median {pairs[len(pairs) // 2][0]:.1f} ps, most {pairs[-1][0]:.1f} ps ({pairs[-1][1]}: "
      f"{pairs[-1][2]:.1f} against {pairs[-1][3]:.1f})")
