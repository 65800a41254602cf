#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

from scan_shift import flatten

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PARTITION_COPY = re.compile(r"^(u_partition\d+)\.")

MONITOR = """
module clock_gate_monitor (input clock, input enable, input gated);
  int cycles;
  int opened;
  int closed;
  int pulses;
  logic last = 1'bx;

  always @(posedge clock) begin
    cycles++;
    if (last === 1'b0 && enable === 1'b1)
      opened++;
    if (last === 1'b1 && enable === 1'b0)
      closed++;
    last = enable;
  end

  always @(posedge gated)
    pulses++;

  final $display("GATE %m cycles %0d opened %0d closed %0d pulses %0d", cycles, opened, closed, pulses);
endmodule
"""


def roots(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = (name, None)

    # each register's clock pin, back through the tree's buffers and inverters
    found = {}
    for name, cell in module["cells"].items():
        if not FLOP.match(cell["type"]) or "CLK" not in cell["connections"]:
            continue
        bit = cell["connections"]["CLK"][0]
        root = "undriven"
        for _ in range(200):
            driver, source = drivers.get(bit, (None, None))
            if driver is None:
                break
            if source is None:
                root = f"port {driver}"
                break
            if GATE.match(source["type"]):
                root = driver
                break
            if not CLOCK_BUFFER.match(source["type"]):
                root = f"{source['type']} {driver}"
                break
            bit = source["connections"]["A"][0]
        found[name] = root
    gates = [name for name, cell in module["cells"].items() if GATE.match(cell["type"])]
    return found, gates


def level_of(name):
    match = PARTITION_COPY.match(name)
    return match[1] if match else "top"


def monitored_models(models, folder):
    # every model in one file, with the kit's clock gates renamed and
    # wrapped with a monitor that reports each gate's enable and pulses
    text = ""
    for model in models:
        text += Path(model).read_text() + "\n"
    names = sorted(set(re.findall(r"^module\s+(ICG\w+)\s*\(", text, re.M)))
    if not names:
        sys.exit("no clock gate model among the simulation models")
    for name in names:
        text = re.sub(rf"^module\s+{name}\s*\(", f"module {name}_cell (", text, flags=re.M)
        text += f"""
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  {name}_cell kit_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
  clock_gate_monitor monitor (.clock(CLK), .enable(ENA), .gated(GCLK));
endmodule
"""
    path = folder / "monitored_models.v"
    path.write_text(text + MONITOR)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views that give the cells' pin directions")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="simulation models of cells and macros")
    parser.add_argument("--design", type=Path, required=True, help="design JSON that lists the bench")
    parser.add_argument("--runs", nargs="+", default=["workload", "hazards"],
                        help="the bench's runs, by test name; every gate must open and close in one of them")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        sys.exit("SIMULATOR is not set")
    bench = json.loads(args.design.read_text())["bench"]
    files = [Path(path) for pattern in bench["files"] for path in sorted(glob.glob(pattern))]
    missing = [str(path) for path in args.netlists + args.models if not path.is_file()]
    if missing or not files:
        sys.exit(f"missing: {' '.join(missing) or 'bench files'}")
    args.out.mkdir(parents=True, exist_ok=True)
    faults = []

    # registers behind a clock gate
    module = flatten(args.netlists, args.liberty, args.top, args.out)
    found, gates = roots(module)
    fanout = Counter(root for root in found.values() if root in gates)
    print(f"{args.top}: {len(found)} registers, {len(gates)} clock gates")
    print(f"{'level':<14} {'registers':>10} {'gated':>7} {'share':>7} {'gates':>6}")
    for level in sorted({level_of(name) for name in found}):
        registers = [name for name in found if level_of(name) == level]
        gated = [name for name in registers if found[name] in gates]
        count = len([gate for gate in gates if level_of(gate) == level])
        print(f"{level:<14} {len(registers):>10} {len(gated):>7} {100 * len(gated) / len(registers):>6.1f}% {count:>6}")
    gated = sum(fanout.values())
    print(f"{'all':<14} {len(found):>10} {gated:>7} {100 * gated / max(len(found), 1):>6.1f}% {len(gates):>6}")
    others = Counter(re.sub(r"\[\d+\]$", "", root.split()[0]) for root in found.values() if root not in gates)
    print("ungated registers by clock source: " + ", ".join(f"{source} {count}" for source, count in sorted(others.items())))
    idle = [gate for gate in gates if not fanout[gate]]
    if idle:
        faults.append(f"{len(idle)} clock gates drive no register, first {idle[0]}")
    if not gates:
        faults.append("no clock gate in the netlist")

    # the gates in bench runs on the netlists
    models = monitored_models(args.models, args.out)
    plusargs = {re.match(r"\+test=(\w+)", entry)[1]: entry.split() for entry in bench["plusargs"]}
    seen = Counter()
    for run in args.runs:
        if run not in plusargs:
            faults.append(f"the bench has no run {run}")
            continue
        command = shlex.split(simulator) + [bench["top"]] + [str(path) for path in files + args.netlists + [models]] \
            + plusargs[run]
        log = args.out / f"{run}.log"
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        text = log.read_text()
        if status != 0:
            faults.append(f"the {run} run ended with {status}, see {log}")
        elif "BENCH PASS" not in text:
            faults.append(f"the {run} run did not pass, see {log}")
        results = {}
        for path, cycles, opened, closed, pulses in re.findall(
                r"^GATE (\S+) cycles (\d+) opened (\d+) closed (\d+) pulses (\d+)", text, re.M):
            results[re.sub(r"^.*?\bdut\.|\.monitor$", "", path)] = (int(cycles), int(opened), int(closed), int(pulses))
        if set(results) != set(gates):
            faults.append(f"the {run} run reports {len(results)} clock gates, {len(set(results) & set(gates))} "
                          f"of the netlist's {len(gates)}")

        print(f"{run} run on the netlists, {max((values[0] for values in results.values()), default=0)} cycles")
        print(f"{'level':<14} {'gates':>6} {'opened':>8} {'closed':>8} {'both':>6} {'gated clock pulses per cycle':>29}")
        for level in sorted({level_of(gate) for gate in results}):
            members = [values for gate, values in results.items() if level_of(gate) == level]
            both = sum(1 for values in members if values[1] and values[2])
            ratio = sum(values[3] for values in members) / max(sum(values[0] for values in members), 1)
            print(f"{level:<14} {len(members):>6} {sum(values[1] for values in members):>8} "
                  f"{sum(values[2] for values in members):>8} {both:>6} {ratio:>29.3f}")
        seen.update(gate for gate, values in results.items() if values[1] and values[2])
    still = [gate for gate in gates if not seen[gate]]
    if still:
        faults.append(f"{len(still)} clock gates never opened and closed in one run, first {still[0]}")

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} clock gating of {args.top}: {gated} of {len(found)} registers behind {len(gates)} gates"
          + (f", {len(faults)} faults" if faults else ""))
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
