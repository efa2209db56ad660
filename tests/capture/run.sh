#!/bin/sh
# Partition workload cases, from the pins in the top-level workload run
#
# The run captures the pins of slice 0 and of the estimator in the top-level
# workload case and compares them with the committed cases (CASES, by default
# tests/cases) by tests/capture/compare_cases.py: equal, except in edges where
# the partition benches judge no value. The committed cases were written by this
# script from the release 1.0 RTL and are held unchanged; since the SRAM clock
# gates of release 1.1 the run gives other values in some edges where rd_data
# and rpt_data are not defined. WRITE_CASES=FOLDER writes the new cases there.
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

rm -rf "$build/cases" "$build/bad"
mkdir -p "$build/cases/slice_workload" "$build/cases/est_workload"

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
if [ -n "${WRITE_CASES:-}" ]; then
    for part in slice_workload est_workload; do
        rm -rf "${WRITE_CASES:?}/$part"
        mkdir -p "$WRITE_CASES"
        cp -r "$build/cases/$part" "$WRITE_CASES/$part"
    done
    du -b "$WRITE_CASES"/slice_workload/*.hex "$WRITE_CASES"/est_workload/*.hex
fi
python3 tests/capture/compare_cases.py "$build/cases" "$cases"
compared=$?

# Bad inputs: each spoiled copy of the committed cases must fail the
# comparison, with the status given.
spoil() {
    name=$1 expected=$2 file=$3 edit=$4
    rm -rf "$build/bad/$name"
    mkdir -p "$build/bad"
    cp -r "$cases" "$build/bad/$name"
    if [ -n "$edit" ]; then
        sed -i "$edit" "$build/bad/$name/$file"
    else
        rm "$build/bad/$name/$file"
    fi
    python3 tests/capture/compare_cases.py "$build/cases" "$build/bad/$name" >"$build/bad/$name.log" 2>&1
    code=$?
    if [ $code -ne "$expected" ]; then
        echo "bad input $name: the comparison exited $code, expected $expected, see $build/bad/$name.log"
        compared=1
    else
        echo "bad input $name: exit $code, as expected ($(tail -n 1 "$build/bad/$name.log"))"
    fi
}
# A judged rd_data answer (line 2001 holds edge 44779's), a judged report
# beat (line 1001), an input record (line 100) and a missing file
spoil rd_data 1 slice_workload/rd_data.hex '2001s/.$/0/;2001s/00$/01/'
spoil rpt_data 1 est_workload/rpt_data.hex '1001s/.$/0/;1001s/00$/01/'
spoil events 1 slice_workload/events.hex '100s/.$/0/;100s/00$/01/'
spoil missing 2 est_workload/status.hex ''
exit $compared
