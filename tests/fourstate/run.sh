#!/bin/bash
# Four-state reset check on the RTL, or on netlists given as arguments
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/fourstate
mkdir -p "$out"
if [ "$#" -gt 0 ]; then
    sources=("$@")
else
    sources=(rtl/*.v)
fi
iverilog -g2012 -o "$out/sim" -I rtl -s fourstate_tb \
    tests/fourstate/fourstate_tb.v tb/models/*.v "${sources[@]}" 2>&1 | tee "$out/build.log"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^FOURSTATE PASS' "$out/sim.log"
