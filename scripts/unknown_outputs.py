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

BENCH = "unknown_outputs_tb"


def ports_of(sources, top):
    for source in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(source).read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, name in re.findall(
                r"\b(input|output)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)", match[1]):
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
        return ports
    sys.exit(f"no source defines module {top}")


def bench(top, ports, controls, clock, divided, resets, cycles, period_ns):
    lines = [f"module {BENCH};", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            if name in controls:
                lines.append(f"  wire {vector}{name};")
                connections.append(f".{name}({name})")
            else:
                connections.append(f".{name}()")
        elif name in (clock, divided) or name in resets:
            lines.append(f"  logic {name} = 0;")
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({width}'d0)")
    lines += [f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    toggle = f"\n      {divided} = ~{divided};" if divided else ""
    lines.append(f"""  initial
    forever begin
      #({period_ns / 2}) {clock} = 1;{toggle}
      #({period_ns / 2}) {clock} = 0;
    end
""")

    # each reset is held for its minimum length, counted in rising edges
    # of the clock, and outputs are sampled a quarter period after each
    # falling edge from the release of the last one
    for name, length in resets.items():
        lines += ["  initial begin", f"    repeat ({length}) @(posedge {clock});",
                  f"    @(negedge {clock}) {name} = 1;", "  end", ""]
    longest = max(resets.values())

    lines.append(f"  int unknown [{len(controls)}];")
    lines.append(f"  int first [{len(controls)}];")
    lines.append("  int checked;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    repeat ({longest}) @(posedge {clock});")
    lines.append(f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin")
    lines.append(f"      @(negedge {clock}) #({period_ns / 4});")
    for index, name in enumerate(controls):
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        if (unknown[{index}] == 0) first[{index}] = cycle;")
        lines.append(f"        unknown[{index}]++;")
        lines.append("      end")
    lines.append("      checked++;")
    lines.append("    end")
    lines.append('    $display("CHECKED %0d cycles until %0t", checked, $time);')
    for index, name in enumerate(controls):
        lines.append(f'    $display("OUTPUT {name} unknown %0d first %0d", unknown[{index}], first[{index}]);')
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", type=Path, default=[])
    parser.add_argument("--design", type=Path, help="design JSON whose RTL files stand in for netlists")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="simulation models of cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--controls", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--divided", help="a clock at half the rate, rising with every second edge")
    parser.add_argument("--reset", nargs="+", required=True, help="PORT=CYCLES, active low")
    parser.add_argument("--cycles", type=int, default=1000, help="cycles checked after the resets end")
    parser.add_argument("--period-ns", type=float, default=1.1765)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        sys.exit("SIMULATOR is not set")
    sources = list(args.netlists)
    if args.design:
        for pattern in json.loads(args.design.read_text())["files"]:
            sources += sorted(Path(path) for path in glob.glob(pattern))
    if not sources:
        sys.exit("give netlists or a design")
    sources += args.models
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"missing: {' '.join(missing)}")
    args.out.mkdir(parents=True, exist_ok=True)

    ports = ports_of(sources, args.top)
    resets = {name: int(length) for name, length in (entry.split("=") for entry in args.reset)}
    absent = [name for name in args.controls + list(resets) + [args.clock, args.divided]
              if name and name not in ports]
    if absent:
        print(f"FAIL {args.top} has no port {', '.join(absent)}")
        return 1

    (args.out / f"{BENCH}.sv").write_text(
        bench(args.top, ports, args.controls, args.clock, args.divided, resets, args.cycles, args.period_ns))
    command = shlex.split(simulator) + [BENCH, str(args.out / f"{BENCH}.sv")] + [str(path) for path in sources]
    with open(args.out / "simulation.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True, timeout=3600)

    results, checked = {}, 0
    for line in open(args.out / "simulation.log"):
        if match := re.match(r"CHECKED (\d+) cycles", line):
            checked = int(match[1])
        match = re.match(r"OUTPUT (\S+) unknown (\d+) first (\d+)", line)
        if match:
            results[match[1]] = (int(match[2]), int(match[3]))
    faults = [] if run.returncode == 0 else [f"the simulator ended with {run.returncode}, see {args.out / 'simulation.log'}"]
    if checked != args.cycles:
        faults.append(f"{checked} of {args.cycles} cycles were checked")
    print(f"{args.top}, {'RTL' if args.design else ' '.join(str(path) for path in args.netlists)}: {checked} cycles after reset")
    print(f"{'output':<18} {'unknown cycles':>15} {'first':>6}")
    for name in args.controls:
        if name not in results:
            faults.append(f"no result for {name}")
            continue
        unknown, first = results[name]
        print(f"{name:<18} {unknown:>15} {first if unknown else '':>6}")
        if unknown:
            faults.append(f"{name} is unknown in {unknown} cycles from cycle {first}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} unknown control outputs of {args.top}" + (f": {len(faults)} faults" if faults else ""))
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
