#!/bin/bash
# Netlist side of the metal-only ECO for one planted change
# Usage: eco/derive.sh LEVEL CASE BUILD
# Writes build/eco/CASE/patch.json, changed.v and derive.log. BUILD holds the
# build's flow/LEVEL and top-views folders. The spare masters come from the
# spare_* cells of BUILD's routed database, or from SPARE_LIST
# (eco/spare_masters.txt) while the database has none.
set -eu -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: eco/derive.sh LEVEL CASE BUILD" >&2
    exit 2
fi
level=$1
case_name=$2
build=$(cd "$3" && pwd)

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-3}
spare_list=${SPARE_LIST:-eco/spare_masters.txt}
results=$build/flow/$level/results/asap7/$level/base
work=build/eco/$case_name
variant=eco_$case_name

patches=(tests/cases/"$case_name"/*.patch)
if [ ! -f "${patches[0]}" ] || [ ${#patches[@]} -ne 1 ]; then
    echo "derive: tests/cases/$case_name needs exactly one .patch file" >&2
    exit 1
fi
for file in "flow/$level/config.mk" "$results/1_2_yosys.v" "$results/6_final.odb"; do
    if [ ! -s "$file" ]; then
        echo "derive: $file is missing" >&2
        exit 1
    fi
done
start=$(date +%s)

# Changed copy of the RTL
rm -rf "$work/rtl" "$work/synth"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -d "$work" -p1 --quiet --no-backup-if-mismatch --forward <"${patches[0]}"

# Synthesis by the flow, with the level's own configuration. The top reads
# the partition views of BUILD.
sources=$(ls "$work"/rtl/*.v | sort | tr '\n' ' ')
env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work/synth" FLOW_VARIANT="$variant" \
    NUM_CORES="$NUM_CORES" VERILOG_FILES="$sources" VERILOG_INCLUDE_DIRS="$work/rtl" \
    TOP_VIEWS="$build/top-views" synth >"$work/synth.log" 2>&1 || {
    tail -n 20 "$work/synth.log" >&2
    echo "derive: the flow's synthesis failed, see $work/synth.log" >&2
    exit 1
}
netlist=$work/synth/results/asap7/$level/$variant/1_2_yosys.v
if [ ! -s "$netlist" ]; then
    echo "derive: no netlist at $netlist" >&2
    exit 1
fi
cp "$netlist" "$work/changed.v"
echo "synthesis of the changed RTL: $(($(date +%s) - start)) s" | tee "$work/derive.log"

# Changed registers, patch and proof
python3 eco/derive.py "$level" "$results/1_2_yosys.v" "$work/changed.v" "$results/6_final.odb" "$work" \
    --views "$build/top-views" --spares "$spare_list"
echo "derive: $work/patch.json in $(($(date +%s) - start)) s" | tee -a "$work/derive.log"
