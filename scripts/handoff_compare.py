#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from handoff_bumps import read_bumps, table  # noqa: E402
from handoff_manifest import digest  # noqa: E402

LEVELS = ["mps_partition", "mps_cluster"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
HELPER = re.compile(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|clock_arrival::|-reference_pin", re.M)

# views against the file that a run recorded as read: hand-off file, run,
# recorded path; the folders are those of the levels that are handed off
def views_read(partition_gds, views, cluster_gds):
    return [
        ("mps_partition/mps_partition.gds", "mps_partition", partition_gds),
        ("mps_partition/mps_partition.gds", "mps_cluster", partition_gds),
        ("mps_partition/mps_partition.lef", "mps_cluster", f"{views}/mps_partition.lef"),
        *[(f"mps_partition/mps_partition_{view}.lib", "mps_cluster", f"{views}/mps_partition_{view}.lib")
          for view in ("slow", "typical", "fast")],
        ("mps_cluster/mps_cluster.gds", "mps_cluster", cluster_gds),
    ]


# outputs of the own checks, copied as they are
CHECKS = {
    "mps_partition": [f"clock_tree/mps_partition_{mode}_{corner}.rpt" for mode in MODES
                      for corner in ("slow", "typical", "fast")],
    "mps_cluster": [f"clock_tree/mps_cluster_{mode}_{corner}.rpt" for mode in MODES
                    for corner in ("slow", "typical", "fast")] + ["ir_drop.txt"]
    + [f"flat_timing/{mode}_{corner}.summary" for mode in MODES for corner in ("slow", "fast")],
}


class Comparison:
    def __init__(self):
        self.items = 0
        self.faults = 0

    def check(self, passed, text):
        self.items += 1
        self.faults += not passed
        print(("PASS " if passed else "FAIL ") + text)

    def run(self, name, function, *args):
        """A comparison that can't run fails."""
        try:
            function(self, *args)
        except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as fault:
            self.check(False, f"{name} could not run: {type(fault).__name__} {fault}")


def same_file(copy, original):
    passed = copy.is_file() and original.is_file() and digest(copy) == digest(original)
    if not passed:
        reason = "is missing" if not copy.is_file() else f"{original} is missing" if not original.is_file() else "differs"
        print(f"     {copy} {reason} (against {original})")
    return passed


def compare_runs(comparison, reports, runs):
    for level, report in reports.items():
        comparison.check(report["verdict"] == "PASS", f"{level}: the sign-off run says {report['verdict']}")
    recorded = reports["mps_cluster"]["inputs"].get(f"{runs['mps_partition']}/report.json")
    comparison.check(recorded == digest(runs["mps_partition"] / "report.json"),
                     "mps_cluster: its run read the partition run that is handed off")


def compare_inputs(comparison, reports):
    for level, report in reports.items():
        changed = [path for path, recorded in report["inputs"].items()
                   if not Path(path).is_file() or digest(path) != recorded]
        comparison.check(not changed, f"{level}: {len(report['inputs']) - len(changed)} of {len(report['inputs'])} "
                         f"recorded inputs equal the checkout and build" + (f", not {' '.join(changed[:5])}" if changed else ""))


def compare_manifest(comparison, folder, runs):
    text = (folder / "MANIFEST").read_text()
    listed = {path: sha for sha, path, _ in re.findall(r"^([0-9a-f]{64}) (\S+) (\S+)$", text, re.M)}
    ids = dict(re.findall(r"^run (\S+): \w+, id ([0-9a-f]{64})", text, re.M))
    for level, run in runs.items():
        comparison.check(ids.get(level) == digest(run / "report.json"), f"MANIFEST names the run of {level} that is handed off")
    present = {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST"}
    wrong = sorted(path for path in present & listed.keys() if digest(folder / path) != listed[path])
    comparison.check(not wrong and present == listed.keys(),
                     f"MANIFEST lists {len(listed)} files with their sha256"
                     + "".join(f", {path} differs" for path in wrong[:5])
                     + "".join(f", {path} is not listed" for path in sorted(present - listed.keys())[:5])
                     + "".join(f", {path} is missing" for path in sorted(listed.keys() - present)[:5]))


def compare_read(comparison, folder, reports, read):
    for name, level, recorded in read:
        expected = reports[level]["inputs"].get(recorded)
        if expected is None:
            comparison.check(False, f"{name}: the run of {level} records no {recorded}")
            continue
        found = digest(folder / name) if (folder / name).is_file() else "missing"
        comparison.check(found == expected, f"{name} {'equals' if found == expected else 'differs from'} "
                         f"{recorded} as the run of {level} read it")


def compare_written(comparison, folder, runs, checks):
    for level, run in runs.items():
        pairs = [(f"{level}.v", "layout/final.v"), (f"{level}.pg.v", "layout/final.pg.v"),
                 ("reports/report.json", "report.json")]
        pairs += [(f"{level}.{corner}.spef", f"parasitics/{corner}.spef") for corner in CORNERS]
        pairs += [(f"reports/ir/{rail}.{kind}", f"ir/{rail}.{kind}") for rail in RAILS for kind in ("log", "voltage.csv")]
        for mode in MODES:
            for corner in CORNERS:
                reports = sorted(path.name for path in (run / "timing" / mode / corner).glob("*.rpt"))
                if not {"setup.rpt", "hold.rpt"} <= set(reports):
                    comparison.check(False, f"{run}/timing/{mode}/{corner} holds no setup.rpt and hold.rpt")
                pairs += [(f"reports/timing/{mode}/{corner}/{name}", f"timing/{mode}/{corner}/{name}") for name in reports]
        equal = sum(same_file(folder / level / copy, run / original) for copy, original in pairs)
        comparison.check(equal == len(pairs), f"{level}: {equal} of {len(pairs)} netlists, SPEF and reports equal "
                         f"the run's own in {run}")
        copied = CHECKS[level]
        equal = sum(same_file(folder / level / "reports/checks" / Path(name).name, checks / name) for name in copied)
        comparison.check(equal == len(copied), f"{level}: {equal} of {len(copied)} reports of the own checks equal {checks}")


def compare_abstract(comparison, folder, reports, recorded):
    if digest(recorded) != reports["mps_cluster"]["inputs"][recorded]:
        comparison.check(False, f"{recorded} is not the layout that the run of mps_cluster read")
        return
    text = Path(recorded).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*?);", text, re.M)[1])]
    width = (max(x for x, _ in points) - min(x for x, _ in points)) / units
    height = (max(y for _, y in points) - min(y for _, y in points)) / units
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    pins = set(re.findall(r"^\s*-\s+(\S+)", section, re.M))
    lef = (folder / "mps_cluster/mps_cluster.lef").read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
    lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
    comparison.check(math.isclose(float(size[1]), width, abs_tol=1e-3) and math.isclose(float(size[2]), height, abs_tol=1e-3),
                     f"mps_cluster.lef is {size[1]} x {size[2]} um, the signed-off die {width:g} x {height:g} um")
    comparison.check(pins == lef_pins, f"mps_cluster.lef has the {len(pins)} pins of the signed-off layout"
                     + (f", apart from {' '.join(sorted(pins ^ lef_pins)[:5])}" if pins != lef_pins else ""))


def compare_bumps(comparison, folder, reports, bumps):
    recorded = reports["mps_cluster"]["inputs"].get(bumps.as_posix())
    comparison.check(recorded == digest(bumps), f"{bumps} is the bump map that the run of mps_cluster read")
    expected = table(read_bumps(bumps.read_text()))
    comparison.check((folder / "mps_cluster/mps_cluster.bumps.csv").read_text() == expected,
                     f"mps_cluster.bumps.csv holds the {expected.count(chr(10)) - 1} bumps of {bumps}")


def compare_constraints(comparison, folder):
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = folder / level / f"{level}.{mode}.{corner}.sdc"
                text = path.read_text()
                found = HELPER.findall(text)
                comparison.check("create_clock" in text and not found,
                                 f"{path.name} stands alone" + (f", but holds {' '.join(found[:3])}" if found else ""))


def compare_figures(comparison, folder, figures):
    with open(figures, newline="") as file:
        rows = list(csv.DictReader(file))
    for level in LEVELS:
        report = json.loads((folder / level / "reports/report.json").read_text())
        recorded = {row["figure"]: float(row["value"]) for row in rows if row["name"] == report["name"]}
        if not recorded:
            comparison.check(False, f"{figures} holds no figures of {report['name']}")
            continue
        differ = [f"{name} {report['figures'].get(name)} against {value:g}" for name, value in recorded.items()
                  if not isinstance(report["figures"].get(name), (int, float))
                  or not math.isclose(report["figures"][name], value, rel_tol=1e-5, abs_tol=1e-9)]
        comparison.check(not differ, f"{level}: {len(recorded) - len(differ)} of {len(recorded)} figures of reports/report.json "
                         f"equal {figures}" + (f", not {'; '.join(differ[:5])}" if differ else ""))

        # worst slacks of the copied path reports, which print 4 decimals
        for side, report_name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            slacks = [float(value) for path in (folder / level / "reports/timing").glob(f"*/*/{report_name}")
                      for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \(", path.read_text(), re.M)]
            worst = min(slacks)
            expected = recorded[f"{side}_slack_ns"]
            comparison.check(abs(worst - expected) <= 0.5e-4 + 1e-9,
                             f"{level}: worst {side} slack of the copied {report_name} files {worst:.4f} ns, "
                             f"{figures} {expected:g} ns")


def compare_drops(comparison, folder):
    summary = (folder / "mps_cluster/reports/checks/ir_drop.txt").read_text()
    for level in LEVELS:
        report = json.loads((folder / level / "reports/report.json").read_text())
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        for rail in RAILS:
            percent, millivolts = (float(value) for value in re.match(r"([-\d.eE+]+) % .*?, ([-\d.eE+]+) mV at",
                                                                      items[f"drop/{rail}"]).groups())
            worst = float(re.search(r"worst drop ([-\d.]+) mV", (folder / level / f"reports/ir/{rail}.worst.txt").read_text())[1])
            scaled = float(re.search(rf"^{rail}\s+{report['name']}\s+([-\d.]+)%", summary, re.M)[1])
            comparison.check(abs(worst - millivolts) <= 0.01 and abs(scaled - percent) <= 0.0005 + 1e-9,
                             f"{level} {rail}: worst point {worst:.2f} mV and the IR check's {scaled:.3f}% "
                             f"equal the run's {millivolts:.2f} mV, {percent:.3f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", nargs="+", required=True, help="LEVEL=RUN_FOLDER of each sign-off run")
    parser.add_argument("--figures", type=Path, required=True, help="the recorded figures, runs/signoff.csv")
    parser.add_argument("--bumps", type=Path, required=True, help="the committed bump map")
    parser.add_argument("--checks", type=Path, required=True, help="the own checks' folder")
    parser.add_argument("--partition-gds", default="build/mps_partition/final.gds", help="the partition's GDS")
    parser.add_argument("--partition-views", default="build/mps_partition/views", help="the partition's views")
    parser.add_argument("--cluster-def", default="build/mps_cluster/final.def", help="the top's DEF")
    parser.add_argument("--cluster-gds", default="build/mps_cluster/final.gds", help="the top's GDS")
    args = parser.parse_args()

    runs = {level: Path(folder) for level, folder in (entry.split("=") for entry in args.run)}
    comparison = Comparison()
    try:
        reports = {level: json.loads((runs[level] / "report.json").read_text()) for level in LEVELS}
    except (OSError, KeyError, json.JSONDecodeError) as fault:
        comparison.check(False, f"the sign-off reports could not be read: {fault}")
        reports = None
    if reports:
        comparison.run("runs", compare_runs, reports, runs)
        comparison.run("inputs", compare_inputs, reports)
        comparison.run("manifest", compare_manifest, args.folder, runs)
        comparison.run("views", compare_read, args.folder, reports, views_read(args.partition_gds, args.partition_views, args.cluster_gds))
        comparison.run("copies", compare_written, args.folder, runs, args.checks)
        comparison.run("abstract", compare_abstract, args.folder, reports, args.cluster_def)
        comparison.run("bumps", compare_bumps, args.folder, reports, args.bumps)
        comparison.run("constraints", compare_constraints, args.folder)
        comparison.run("figures", compare_figures, args.folder, args.figures)
        comparison.run("drops", compare_drops, args.folder)
    failed = comparison.faults or not reports
    print(f"handoff compare: {'FAIL' if failed else 'PASS'}, {comparison.faults} of {comparison.items} items differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
