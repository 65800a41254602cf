#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

# timing, port budgets, clocks and the grid's drop, as the run judged them
CHECKS = ["slack", "sdc", "clocks", "electrical", "constrained", "exceptions", "corners", "parasitics", "grid", "ir"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="a copy of the sign-off run's report.json")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    lines = [f"{report['name']}: sign-off verdict {report['verdict']}, from {args.report.name}", ""]
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"{args.report} holds no check {name}")
        lines.append(f"{name}: {check['status']}")
        lines += [f"  {item['status']:<5} {item['name']:<36} {item['text']}" for item in check["items"]]
        lines += [f"  note: {note}" for note in check["notes"]]
        lines.append("")
    lines.append("figures:")
    lines += [f"  {name:<40} {value:g}" for name, value in sorted(report["figures"].items())
              if isinstance(value, (int, float)) and any(word in name for word in ("slack", "period", "skew", "latency",
                                                                                   "arrival", "ir_drop", "slew"))]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"summary: {args.out}")


if __name__ == "__main__":
    main()
