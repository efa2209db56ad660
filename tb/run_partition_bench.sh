#!/bin/bash
# Build a partition's own testbench with Verilator and run its runs.
# Usage: tb/run_partition_bench.sh LEVEL [run ...]   (LEVEL igs_slice or igs_est;
# default runs: the plusargs of designs/LEVEL.json, one run a line)
# BENCH_RTL replaces the design sources and BENCH_ARGS adds plusargs to every run.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

level=${1:-}
config=designs/$level.json
if [ -z "$level" ] || [ ! -f "$config" ]; then
    echo "usage: tb/run_partition_bench.sh igs_slice|igs_est [run ...]" >&2
    exit 2
fi
shift

build=build/bench_$level
field() {
    python3 -c 'import json, sys; print(*eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))}), sep="\n")' "$config" "$1"
}
top=$(field '[d["bench"]["top"]]')
bench_files=$(field 'd["bench"]["files"]')
sources=${BENCH_RTL:-$(field 'd["files"]')}
extra_args=${BENCH_ARGS:-}
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(field 'd["bench"]["plusargs"]')
fi

mkdir -p "$build"

# Build, with the options of the top-level bench
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j 2 \
        --top-module "$top" -Irtl -Itests/extra --Mdir "$build/obj" -o "$top" \
        tb/models/*.v $sources $bench_files >"$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

# Runs
failed=0
printf '%-28s %-5s %8s\n' run result seconds
for number in "${!runs[@]}"; do
    run=${runs[$number]}
    log="$build/run.$number.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/$top" +verilator+seed+1 $run $extra_args >"$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    result=pass
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-5s %8.2f\n' "$run" "$result" "$seconds"
    if [ "$result" = FAIL ]; then
        grep -m 3 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
    fi
done

if [ $failed -ne 0 ]; then
    echo "$failed runs failed"
    exit 1
fi
echo "all runs passed"
