#!/usr/bin/env python3
"""Design file of an ECO case: the level's own, on the case's changed RTL,
with the bench runs that the case names."""
import json
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: case_design.py LEVEL_DESIGN CASE_FOLDER CASE_RTL OUT")
level_design, case_folder, case_rtl, out = sys.argv[1:]

design = json.loads(Path(level_design).read_text())
runs_file = Path(case_folder) / "bench"
runs = [line.strip() for line in runs_file.read_text().splitlines() if line.strip()]
if not runs:
    sys.exit(f"case_design.py: {runs_file} names no bench run")


def moved(path):
    if path == "rtl" or path.startswith("rtl/"):
        return case_rtl + path[len("rtl"):]
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["plusargs"] = runs
for path in design["files"]:
    if "*" not in path and not Path(path).exists():
        sys.exit(f"case_design.py: {path} is missing")

Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"{out}: {len(runs)} bench runs on {case_rtl}")
