#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = "scan_shift_tb"
EXTRA_CYCLES = 64
# spare cells, by the name that the spare placement gives them, inside any
# partition copy
SPARE = re.compile(r"(^|\.)spare_c\d+_")


def flatten(netlists, liberty, top, folder):
    # physical cells have neither pins nor a view
    cleaned = folder / "netlist.v"
    with open(cleaned, "w") as out:
        for netlist in netlists:
            for line in open(netlist):
                if not re.match(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$", line):
                    out.write(line)
    script = folder / "flatten.ys"
    script.write_text(
        "".join(f"read_liberty -lib {lib}\n" for lib in liberty)
        + f"read_verilog {cleaned}\nhierarchy -top {top}\nflatten\nwrite_json {folder / 'flat.json'}\n")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if run.returncode:
        sys.exit(f"flattening {top} failed:\n{run.stderr[-2000:]}")
    return json.loads((folder / "flat.json").read_text())["modules"][top]


def trace(module, chains):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell, pin)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"], port.get("offset", 0)):
                drivers[bit] = (f"{name}[{index}]", None, None)
    scan_flops = {name for name, cell in module["cells"].items() if {"SI", "SE"} <= cell["connections"].keys()}
    spares = {name for name in scan_flops if SPARE.search(name)}
    scan_flops -= spares

    found, faults, seen, chained_spares = [], [], set(), set()
    outputs = module["ports"].get("scan_out", {}).get("bits", [])
    if len(outputs) != chains:
        return [], [f"scan_out has {len(outputs)} bits for {chains} chains"], len(scan_flops), spares, chained_spares
    for chain in range(chains):
        bit = outputs[chain]
        length, inverted, start = 0, 0, None
        while True:
            if isinstance(bit, str):
                faults.append(f"chain {chain}: scan_out[{chain}] is tied to {bit} behind {length} flops")
                break
            name, cell, pin = drivers.get(bit, (None, None, None))
            if name is None:
                faults.append(f"chain {chain}: an undriven net behind {length} flops")
                break
            if cell is None:
                start = name
                break
            if name in spares and pin in ("Q", "QN"):
                # traced through as a stage, so that the shift still runs
                if name in chained_spares:
                    faults.append(f"chain {chain}: {name} is on a chain already")
                    break
                faults.append(f"chain {chain}: takes spare flop {name} behind {length} flops")
                chained_spares.add(name)
                length += 1
                inverted ^= pin == "QN"
                bit = cell["connections"]["SI"][0]
            elif name in scan_flops and pin in ("Q", "QN"):
                if name in seen:
                    faults.append(f"chain {chain}: {name} is on a chain already")
                    break
                seen.add(name)
                length += 1
                inverted ^= pin == "QN"
                bit = cell["connections"]["SI"][0]
            elif re.match(r"(BUF|HB)", cell["type"]):
                bit = cell["connections"]["A"][0]
            elif re.match(r"(DHL|DLL)", cell["type"]):
                # a lockup latch holds the bit for half a cycle and adds no stage
                bit = cell["connections"]["D"][0]
            elif cell["type"].startswith("TIE"):
                faults.append(f"chain {chain}: scan_out[{chain}] is tied off by {name} behind {length} flops")
                break
            elif cell["type"].startswith("INV"):
                inverted ^= 1
                bit = cell["connections"]["A"][0]
            else:
                faults.append(f"chain {chain}: {name} ({cell['type']}) stands in the chain behind {length} flops")
                break
        if start is None:
            continue
        if start != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: begins at {start}")
            continue
        if length == 0:
            faults.append(f"chain {chain}: no flop between scan_in and scan_out")
            continue
        found.append((chain, length, inverted))
    if off_chain := len(scan_flops - seen):
        faults.append(f"{off_chain} of {len(scan_flops)} scan flops are on no chain")
    return found, faults, len(scan_flops), spares, chained_spares


def binary(bits):
    return "".join(str(bit) for bit in reversed(bits))


def bench(module, top, found, clock, held, period_ns, seed):
    draw = random.Random(seed)
    cycles = max(length for _, length, _ in found) + EXTRA_CYCLES
    lines = [f"module {BENCH};", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "output":
            if name == "scan_out":
                lines.append(f"  wire {vector}scan_out;")
                connections.append(".scan_out(scan_out)")
            else:
                connections.append(f".{name}()")
        elif name in (clock, "scan_in"):
            lines.append(f"  logic {vector}{name} = '0;")
            connections.append(f".{name}({name})")
        else:
            value = held.get(name, 0)
            connections.append(f".{name}({width}'d{value})")
    lines += [f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # the output after edge n is the input of edge n - length, inverted
    # where the chain inverts; before the chain fills it is not checked
    lines += [f"  bit [{cycles - 1}:0] pattern [{len(found)}];",
              f"  bit [{cycles - 1}:0] expected [{len(found)}];",
              f"  int length [{len(found)}];",
              f"  int chain [{len(found)}];", "", "  initial begin"]
    for slot, (number, length, inverted) in enumerate(found):
        bits = [draw.randint(0, 1) for _ in range(cycles)]
        wanted = [0] * cycles
        for edge in range(length, cycles + 1):
            wanted[edge - 1] = bits[edge - length] ^ inverted
        lines += [f"    chain[{slot}] = {number};",
                  f"    length[{slot}] = {length};",
                  f"    pattern[{slot}] = {cycles}'b{binary(bits)};",
                  f"    expected[{slot}] = {cycles}'b{binary(wanted)};"]
    lines += [f"""  end

  int checked [{len(found)}];
  int wrong [{len(found)}];
  int unknown [{len(found)}];

  initial begin
    #1;
    for (int edge_count = 1; edge_count <= {cycles}; edge_count++) begin
      foreach (chain[slot])
        scan_in[chain[slot]] = pattern[slot][edge_count - 1];
      #({period_ns / 2}) {clock} = 1;
      #({period_ns / 2}) {clock} = 0;
      foreach (chain[slot]) begin
        if (edge_count < length[slot])
          continue;
        checked[slot]++;
        if (scan_out[chain[slot]] === 1'bx || scan_out[chain[slot]] === 1'bz)
          unknown[slot]++;
        else if (scan_out[chain[slot]] !== expected[slot][edge_count - 1])
          wrong[slot]++;
      end
    end
    foreach (chain[slot])
      $display("CHAIN %0d length %0d checked %0d wrong %0d unknown %0d", chain[slot], length[slot], checked[slot], wrong[slot], unknown[slot]);
    $finish;
  end
endmodule
"""]
    return "\n".join(lines), cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views that give the cells' pin directions")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of cells and macros")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs other than 0")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        sys.exit("SIMULATOR is not set")
    for path in args.netlists + [Path(model) for model in args.models]:
        if not path.is_file():
            sys.exit(f"{path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)

    module = flatten(args.netlists, args.liberty, args.top, args.out)
    found, faults, scan_flops, spares, chained_spares = trace(module, args.chains)
    held = dict(entry.split("=") for entry in args.hold)
    print(f"{args.top}: {scan_flops} scan flops, {len(found)} of {args.chains} chains traced")
    if chained_spares:
        print(f"{args.top}: {len(spares)} spare flops, {len(chained_spares)} of them on a chain")
    else:
        print(f"{args.top}: {len(spares)} spare flops, on no chain")
    if not found:
        print(f"FAIL no chain of {args.top} to shift")
        for fault in faults:
            print(f"  {fault}")
        return 1

    text, cycles = bench(module, args.top, found, args.clock, held, args.period_ns, args.seed)
    (args.out / f"{BENCH}.sv").write_text(text)
    command = shlex.split(simulator) + [BENCH, str(args.out / f"{BENCH}.sv")] \
        + [str(path) for path in args.netlists] + args.models
    with open(args.out / "simulation.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True, timeout=3600)
    results = {}
    for line in open(args.out / "simulation.log"):
        match = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+)", line)
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[1:]]
    if run.returncode:
        faults.append(f"the simulator ended with {run.returncode}, see {args.out / 'simulation.log'}")

    print(f"{'chain':>5} {'flops':>6} {'inverts':>8} {'checked':>8} {'wrong':>6} {'unknown':>8}")
    for number, length, inverted in found:
        if number not in results:
            faults.append(f"chain {number}: no result from the simulation")
            continue
        _, checked, wrong, unknown = results[number]
        print(f"{number:>5} {length:>6} {'yes' if inverted else 'no':>8} {checked:>8} {wrong:>6} {unknown:>8}")
        if checked != cycles - length + 1 or wrong or unknown:
            faults.append(f"chain {number}: {wrong} wrong and {unknown} unknown of {checked} bits")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} scan shift of {args.top}: {len(found)} chains, {cycles} shift cycles"
          + (f", {len(faults)} faults" if faults else ""))
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
