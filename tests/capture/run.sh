#!/bin/sh
# Partition workload cases, from the pins in the top-level workload run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

build=${BUILD:-build/capture}

# Keep the seed at 1, as tb/run_bench.sh does, because it also seeds the
# $urandom draws of the checks after the workload stream. Seeds 1 and 2 gave
# the same files from the first reset up to FIGURE workload_end_ns, apart from
# outputs in cycles where they are not defined, and different ones after it.
seed=${SEED:-1}
cases=${CASES:-tests/cases}
period_ns=1.0

rm -rf "$build/cases"
mkdir -p "$cases" "$build/cases/slice_workload" "$build/cases/est_workload"

# Build
# The options are those of tb/run_bench.sh, with the capture modules bound in.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j 2 \
        --top-module igs_tb -Irtl -Itb --Mdir "$build/obj" -o igs_tb \
        tb/models/*.v rtl/*.v tests/capture/capture_group.sv tests/capture/capture_end.sv \
        tests/capture/slice_capture.sv tests/capture/est_capture.sv tb/igs_tb.sv >"$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "capture build failed, see $build/build.log"
    exit 1
fi

# Workload run
log="$build/workload.log"
"$build/obj/igs_tb" "+verilator+seed+$seed" +test=workload "+capture=$build/cases" "+period_ns=$period_ns" >"$log" 2>&1
code=$?
last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^capture ' -e '^[[:space:]]*$' "$log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e 'CAPTURE ERROR' -e '%Error' "$log"; then
    grep -m 10 -e '^ERROR' -e 'CAPTURE ERROR' -e '%Error' "$log"
    echo "workload run failed, see $log"
    exit 1
fi
grep -e '^FIGURE ' -e '^capture ' "$log"

# Shared stream pins
# The estimator's stream pins other than in_dec_i and in_dec_q carry the same
# values as slice 0's in every cycle, so the cases keep one copy, the slice's.
for group in events residual; do
    if ! cmp -s "$build/cases/slice_workload/$group.hex" "$build/cases/est_workload/$group.hex"; then
        echo "the estimator's $group pins differ from slice 0's, see $build/cases"
        exit 1
    fi
    rm "$build/cases/est_workload/$group.hex"
done

# Cases
for part in slice_workload est_workload; do
    rm -rf "${cases:?}/$part"
    cp -r "$build/cases/$part" "$cases/$part"
done
du -b "$cases"/slice_workload/*.hex "$cases"/est_workload/*.hex
