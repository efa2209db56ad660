"""Worst slack of the paths at the SRAM clock gates and the SRAMs, from sign-off's timing.

usage: python3 scripts/gate_paths.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Reads timing/func/SS/sta.tsv and timing/func/FF/sta.tsv of each partition's
sign-off run (build/signoff/igs_slice, build/signoff/igs_est) and prints, in
ps, the worst slack of each class below, with its endpoint and startpoint.
The rpt_ready rows apply only where that port exists. Exits 1 when a file is
missing or a class that every partition has finds no path.
"""

import os
import re
import sys

# name, corner, check, endpoint pattern, startpoint pattern, needed at every level
CLASSES = [
    ("setup of a gate's enable (ce), SS", "SS", "setup", r"/u_gate_ram/u_icg/ENA$", None, True),
    ("hold of a gate's enable, FF", "FF", "hold", r"/u_gate_ram/u_icg/ENA$", None, True),
    ("setup into the write data register, SS", "SS", "setup", r"u_accum/write_data\[\d+\]\S*/D$", None, True),
    ("setup into read_sum / old_sum, SS", "SS", "setup", r"u_accum/(read_sum|old_sum)\[\d+\]\S*/D$", None, True),
    ("hold at the SRAM inputs, FF", "FF", "hold", r"/u_ram/\w+(\[\d+\])?$", None, True),
    ("hold at the SRAM inputs, SS", "SS", "hold", r"/u_ram/\w+(\[\d+\])?$", None, True),
    ("setup of rpt_ready, SS", "SS", "setup", None, r"^rpt_ready$", False),
    ("hold of rpt_ready, FF", "FF", "hold", None, r"^rpt_ready$", False),
]


def read_slacks(path):
    """(check, slack_ps, endpoint, startpoint) of every slack row of an sta.tsv."""
    if not os.path.isfile(path):
        raise SystemExit(f"gate_paths: {path} is missing")
    rows = []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"gate_paths: {path}: can't read '{line.strip()}'")
            check = fields[2]
            if check not in ("setup", "hold"):
                continue
            rows.append((check, float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"gate_paths: {path} has no slack rows")
    return rows


def worst(rows, check, end_pattern, start_pattern):
    best = None
    for row_check, slack, end, start in rows:
        if row_check != check:
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if best is None or slack < best[0]:
            best = (slack, end, start)
    return best


def main():
    folders = sys.argv[1:]
    if not folders:
        print(__doc__.strip().splitlines()[2])
        return 2
    status = 0
    for folder in folders:
        level = os.path.basename(os.path.normpath(folder))
        rows = {corner: read_slacks(os.path.join(folder, "timing", "func", corner, "sta.tsv"))
                for corner in ("SS", "FF")}
        print(f"{level} ({folder})")
        for name, corner, check, end_pattern, start_pattern, needed in CLASSES:
            found = worst(rows[corner], check, end_pattern, start_pattern)
            if found is None:
                if needed:
                    print(f"  {name}: NO PATH FOUND")
                    status = 1
                else:
                    print(f"  {name}: -, no such path")
                continue
            slack, end, start = found
            print(f"  {name}: {slack:+.1f}  ({start} -> {end})")
    return status


if __name__ == "__main__":
    sys.exit(main())
