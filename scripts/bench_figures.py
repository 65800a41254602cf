#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# figure, run that prints it, bound
BOUNDS = [
    ("cluster_records_per_cycle", "workload", "min", 6.0),
    ("partition_records_per_cycle", "workload", "min", 1.5),
    ("event_latency_cycles", "latency", "max", 10),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", type=Path, required=True)
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="simulation models of cells and macros")
    parser.add_argument("--design", type=Path, required=True, help="design JSON that lists the bench")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--also", nargs="*", default=[], help="further runs that must pass, with no figure")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        sys.exit("SIMULATOR is not set")
    bench = json.loads(args.design.read_text())["bench"]
    files = [Path(path) for pattern in bench["files"] for path in sorted(glob.glob(pattern))]
    sources = args.netlists + args.models
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not files:
        sys.exit(f"missing: {' '.join(missing) or 'bench files'}")
    args.out.mkdir(parents=True, exist_ok=True)

    figures, faults = {}, []
    for run in sorted({run for _, run, _, _ in BOUNDS} | set(args.also)):
        log = args.out / f"{run}.log"
        command = shlex.split(simulator) + [bench["top"]] + [str(path) for path in files + sources] + [f"+test={run}"]
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            faults.append(f"the {run} run took over {args.timeout} s")
            continue
        text = log.read_text()
        for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M):
            figures[(run, name)] = value
        if status or "BENCH PASS" not in text:
            first = re.search(r"^.*\berror\b.*$", text, re.M | re.I)
            faults.append(f"the {run} run did not pass (exit {status}), see {log}" + (f": {first[0].strip()}" if first else ""))

    print(f"{'figure':<30} {'run':<9} {'value':>8} {'bound':>10}")
    for name, run, side, bound in BOUNDS:
        value = figures.get((run, name))
        try:
            number = float(value)
        except (TypeError, ValueError):
            print(f"{name:<30} {run:<9} {'missing':>8} {side} {bound:>6}")
            faults.append(f"{name} is missing from the {run} run")
            continue
        print(f"{name:<30} {run:<9} {number:>8.3f} {side} {bound:>6}")
        if (side == "min" and number < bound) or (side == "max" and number > bound):
            faults.append(f"{name} is {number:g}, {'below' if side == 'min' else 'above'} {bound}")

    print(("FAIL" if faults else "PASS") + " bench figures on " + " ".join(str(path) for path in args.netlists))
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
