#!/usr/bin/env python3
"""A table of two or more sign-off runs of one level side by side, in
reStructuredText: cells and spares, utilization, slack by mode and corner,
IR drop by rail (at the workload, and at 1.25 times from the own checks'
report), power, skew, DRC and LVS.

usage: release_compare.py --lef CELLS.lef ... -- LABEL=RUN_FOLDER[:IR_REPORT] ...
"""

import json
import re
import sys
from pathlib import Path


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def spares_of(run, sizes):
    layout = Path(run) / "layout" / "final.def"
    if not layout.is_file():
        sys.exit(f"{layout} is missing")
    text = layout.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{layout}: no COMPONENTS")
    names = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    spares = [(name, master) for name, master in names if name.startswith("spare_")]
    missing = sorted({master for _, master in spares if master not in sizes})
    if missing:
        sys.exit(f"no size for {missing}")
    area = sum(sizes[master] for _, master in spares)
    return len(spares), sum(1 for _, master in spares if master.startswith("SDF")), area


def scaled_drop(report, level):
    rows = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[1] == level and fields[4].endswith("%"):
            rows[fields[0]] = fields[4]
    return rows


def main():
    arguments = sys.argv[1:]
    if "--lef" not in arguments or "--" not in arguments:
        sys.exit(__doc__)
    lefs = arguments[arguments.index("--lef") + 1:arguments.index("--")]
    sizes = read_sizes(lefs)
    runs = []
    for argument in arguments[arguments.index("--") + 1:]:
        label, _, rest = argument.partition("=")
        folder, _, ir_report = rest.partition(":")
        report = json.loads((Path(folder) / "report.json").read_text())
        runs.append((label, folder, ir_report, report))
    if len(runs) < 2:
        sys.exit(__doc__)

    def figure(report, name, scale=1.0, digits=1, unit=""):
        value = report["figures"].get(name)
        if value is None:
            return "not reported"
        return f"{value * scale:,.{digits}f}{unit}"

    rows = []
    spare_counts = [spares_of(folder, sizes) for _, folder, _, _ in runs]
    rows.append(("verdict", [report["verdict"] for *_, report in runs]))
    rows.append(("placed cells", [figure(r, "placed_cells", digits=0) for *_, r in runs]))
    rows.append(("spare cells (flip-flops), area", [f"{count} ({flops}), {area:.1f} um2" for count, flops, area in spare_counts]))
    rows.append(("utilization", [figure(r, "utilisation_pct", digits=2, unit="%") for *_, r in runs]))
    without = []
    for (count, flops, area), (*_, report) in zip(spare_counts, runs):
        core = report["figures"].get("core_area_um2")
        used = report["figures"].get("utilisation_pct")
        without.append(f"{used - 100.0 * area / core:.2f}%" if core and used is not None else "not reported")
    rows.append(("utilization without spares", without))
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                rows.append((f"{kind} WNS, {mode} {corner}", [figure(r, name, 1000.0, 1, " ps") for *_, r in runs]))
    for rail in ("VDD", "VSS"):
        values = []
        for label, folder, ir_report, report in runs:
            item = next((i for i in report["checks"]["ir"]["items"] if i["name"] == f"drop/{rail}"), None)
            values.append(item["text"].split(" (")[0] if item else "not reported")
        rows.append((f"IR drop {rail}, workload", values))
        values = []
        for label, folder, ir_report, report in runs:
            values.append(scaled_drop(ir_report, report["name"]).get(rail, "not reported") if ir_report else "not run")
        rows.append((f"IR drop {rail}, 1.25 x workload", values))
    rows.append(("power", [figure(r, "power_mw", digits=2, unit=" mW") for *_, r in runs]))
    rows.append(("leakage", [figure(r, "leakage_power_mw", 1000.0, 1, " uW") for *_, r in runs]))
    rows.append(("clock skew", [figure(r, "clock_skew_ns", 1000.0, 1, " ps") for *_, r in runs]))
    rows.append(("DRC violations", [figure(r, "drc_violations", digits=0) for *_, r in runs]))
    rows.append(("LVS", [r["checks"]["lvs"]["status"] for *_, r in runs]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, *_ in runs:
        print(f"     - {label}")
    for name, values in rows:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
