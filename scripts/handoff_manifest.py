#!/usr/bin/env python3

import argparse
import hashlib
import json
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def committed(path):
    """The sha256 of the file as the commit holds it, or None where git does not track it."""
    found = subprocess.run(["git", "cat-file", "blob", f"HEAD:{path}"], capture_output=True)
    return hashlib.sha256(found.stdout).hexdigest() if found.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", nargs="+", required=True, help="LEVEL=RUN_FOLDER of each sign-off run")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    lines = [f"hand-off of {', '.join(entry.split('=')[0] for entry in args.run)} from commit {commit} "
             f"({git('log', '-1', '--format=%s')})", ""]
    levels = []
    for entry in args.run:
        level, folder = entry.split("=")
        report_file = Path(folder) / "report.json"
        report = json.loads(report_file.read_text())
        written = datetime.fromtimestamp(report_file.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
        tracked = {path: recorded for path, recorded in report["inputs"].items() if committed(path) is not None}
        changed = [path for path, recorded in tracked.items() if committed(path) != recorded]
        lines.append(f"run {level}: {report['verdict']}, id {digest(report_file)} (sha256 of {report_file}), "
                     f"finished {written}")
        lines.append(f"  {len(tracked) - len(changed)} of its {len(tracked)} committed inputs equal commit {commit[:12]}"
                     + (f", changed since: {' '.join(changed)}" if changed else ""))
        levels.append(level)

    lines += ["", "sha256 file run"]
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != "MANIFEST")
    for path in files:
        relative = path.relative_to(args.folder).as_posix()
        level = relative.split("/")[0]
        if level not in levels:
            sys.exit(f"manifest: {relative} lies outside every level's folder")
        lines.append(f"{digest(path)} {relative} {level}")
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {args.folder / 'MANIFEST'}, {len(files)} files")


if __name__ == "__main__":
    main()
