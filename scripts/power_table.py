#!/usr/bin/env python3
"""Power by class of each level, from the tables of its sign-off power check.

Usage: power_table.py SIGNOFF_FOLDER [NAME ...]

SIGNOFF_FOLDER holds one folder per level, as build/signoff does. The macro
columns split the macros' power into the specification's estimate
(power.macro_mw of the level's limits, once per macro) and what the fakeram
Liberty adds, and give the Liberty's internal power of the macros, which is
all but 0.5% on their clk pins. A level without SRAMs of its own (the top)
shows its hardened partitions as its macros. Figures are in mW.
"""

import csv
import json
import sys
import tomllib
from pathlib import Path

COLUMNS = ["level", "power_mw", "macros", "estimate", "Liberty", "clk pins",
           "combinational", "sequential", "clock"]


def limits_estimate(name):
    path = Path("signoff") / f"{name}.limits.toml"
    with path.open("rb") as source:
        return tomllib.load(source).get("power", {}).get("macro_mw", {})


def row(folder, name):
    report = json.loads((folder / name / "report.json").read_text())
    power = report["checks"]["power"]
    if power["status"] != "pass":
        raise SystemExit(f"{name}: the power check did not pass ({power['status']})")
    figures = {key: value["value"] for key, value in power["figures"].items()}
    estimate_mw = limits_estimate(name)
    estimate = liberty = internal = 0.0
    with (folder / name / "power" / "instances.tsv").open() as source:
        for line in csv.DictReader(source, delimiter="\t"):
            if line["cell"] in estimate_mw:
                estimate += estimate_mw[line["cell"]]
                liberty += 1e3 * float(line["total_w"])
                internal += 1e3 * float(line["internal_w"])
    values = [figures["power_mw"], figures["macro_power_mw"], estimate, liberty, internal,
              figures["combinational_power_mw"], figures["sequential_power_mw"],
              figures["clock_power_mw"]]
    return [name] + [f"{value:.2f}" for value in values]


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    names = sys.argv[2:] or ["igs_slice", "igs_est", "igs_top"]
    rows = [COLUMNS] + [row(folder, name) for name in names]
    widths = [max(len(line[column]) for line in rows) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, line in enumerate(rows):
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
