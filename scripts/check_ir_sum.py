#!/usr/bin/env python3
"""Static IR drop of the design: the top's worst drop plus each partition's,
per rail, against the specification's 3%.

Reads the drop items of each level's sign-off report (report.json under
RUNS/LEVEL). A missing report, a missing rail or a line that does not parse
fails the check.
"""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
PARTITIONS = ("igs_slice", "igs_est")
RAILS = ("VDD", "VSS")


def rail_drops(path):
    with open(path) as source:
        report = json.load(source)
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: cannot read '{item['text']}'")
        drops[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise ValueError(f"{path}: no drop item for {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff")
    runs = parser.parse_args().runs

    failures = 0
    try:
        top = rail_drops(f"{runs}/igs_top/report.json")
        parts = {name: rail_drops(f"{runs}/{name}/report.json") for name in PARTITIONS}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    for rail in RAILS:
        for name, drops in parts.items():
            total = top[rail] + drops[rail]
            ok = total <= LIMIT_PCT
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} ir_sum: {rail} top {top[rail]:.2f}% + {name} "
                  f"{drops[rail]:.2f}% = {total:.2f}%, limit {LIMIT_PCT}%")
    print(f"check_ir_sum: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
