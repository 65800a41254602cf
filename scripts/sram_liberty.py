#!/usr/bin/env python3
# the sign-off takes each sram's power from the memory table of the plan, so
# the run-time view drops the kit's internal and leakage power, which would
# count it a second time; timing and capacitance stay as the kit gives them

import argparse
import re
import sys
from pathlib import Path


def strip_groups(text, name):
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    out = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out), len(out) - 1
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0.0", text)
    if leakage == 0:
        sys.exit(f"{args.source}: no cell_leakage_power found")
    if "internal_power" in text:
        sys.exit(f"{args.source}: internal power left after stripping")

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)
    print(f"{args.target}: {removed} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
