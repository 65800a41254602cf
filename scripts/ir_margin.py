#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def drop_limit(config):
    """The level's share of the drop at the workload's power, from its configuration and what it includes."""
    settings = tomllib.loads(config.read_text())
    limit = settings.get("limits", {}).get("ir_drop_pct")
    included = settings.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        limit = limit if limit is not None else drop_limit(Path(other))
    return limit


def level_drops(name, run, rails):
    """Each rail's drop in percent and millivolts at the workload's power, or the reason that it is missing."""
    report_file = run / "report.json"
    if not report_file.is_file():
        return {rail: f"{report_file} is missing" for rail in rails}
    report = json.loads(report_file.read_text())
    if report.get("name") != name:
        return {rail: f"{report_file} is the run of {report.get('name')}" for rail in rails}
    if report.get("early") or "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        return {rail: f"{report_file} holds no IR analysis" for rail in rails}
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    if "run" in items and items["run"]["status"] != "pass":
        return {rail: f"the IR analysis of {name} did not run: {items['run']['text'][:200]}" for rail in rails}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        figures = re.match(r"([-\d.eE+]+) % .*?, ([-\d.eE+]+) mV at", item["text"]) if item else None
        voltages = run / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
        if not figures or item["status"] == "error":
            drops[rail] = f"no drop of {rail} in {report_file}" + (f" ({item['text']})" if item else "")
        elif not voltages.is_file() or voltages.stat().st_size == 0:
            drops[rail] = f"{voltages} is missing"
        else:
            drops[rail] = (float(figures[1]), float(figures[2]))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, help="CONFIGURATION=RUN_FOLDER, partition first")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, required=True, help="peak power over the workload's")
    parser.add_argument("--limit", type=float, required=True, help="percent per rail, all levels together, at the scaled power")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        config, folder = (Path(part) for part in entry.split("="))
        share = drop_limit(config)
        if share is None:
            sys.exit(f"{config} sets no ir_drop_pct")
        levels.append((config.stem, folder, float(share)))

    faults = []
    totals = {rail: 0.0 for rail in args.rails}
    complete = {rail: True for rail in args.rails}
    print(f"{'rail':<5} {'level':<15} {'workload':>9} {'mV':>7} {'x' + format(args.scale, 'g'):>9} {'mV':>7} {'share':>7}")
    for name, folder, share in levels:
        for rail, found in level_drops(name, folder, args.rails).items():
            if isinstance(found, str):
                faults.append(found)
                complete[rail] = False
                print(f"{rail:<5} {name:<15} {'missing':>9}")
                continue
            percent, millivolts = found
            scaled = percent * args.scale
            totals[rail] += scaled
            print(f"{rail:<5} {name:<15} {percent:>8.3f}% {millivolts:>7.2f} {scaled:>8.3f}% "
                  f"{millivolts * args.scale:>7.2f} {share * args.scale:>6.2f}%")
            if scaled > share * args.scale:
                faults.append(f"{rail} of {name} drops {scaled:.3f}% at {args.scale:g} times, over its {share * args.scale:.2f}%")
    for rail, total in totals.items():
        if not complete[rail]:
            print(f"{rail:<5} {'all levels':<15} {'':>9} {'':>7} {'missing':>9}")
            continue
        print(f"{rail:<5} {'all levels':<15} {'':>9} {'':>7} {total:>8.3f}% {'':>7} {args.limit:>6.2f}%")
        if total > args.limit:
            faults.append(f"{rail} drops {total:.3f}% over all levels, over {args.limit:g}%")

    print("the partition's drop stands for each of its copies, which share one layout")
    print(("FAIL" if faults else "PASS") + f" static IR drop at {args.scale:g} times the workload's power")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
