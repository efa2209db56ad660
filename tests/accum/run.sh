#!/bin/sh
# Build and run the accumulator and slice tests with Verilator
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$repo/build/slice/tests}
jobs=${JOBS:-2}
status=0

mkdir -p "$out"

models="$repo/tb/models/fakeram_256x64.v $repo/tb/models/ICGx1_ASAP7_75t_R.v"
accum="$repo/rtl/igs_accum.v $repo/rtl/igs_sram_256x64.v $repo/rtl/igs_clock_gate.v"
slice="$repo/rtl/igs_slice.v $repo/rtl/igs_slice_lane.v $accum"

# name, top, extra options, sources
build() {
    name=$1
    top=$2
    options=$3
    shift 3
    verilator --binary --timing -O3 -j "$jobs" -I"$repo/rtl" $options \
        --top-module "$top" -Mdir "$out/$name" -o "$name" "$@" \
        > "$out/$name.build.log" 2>&1
}

run() {
    name=$1
    shift
    "$out/$name/$name" "$@" > "$out/$name.log" 2>&1
    result=$(grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -n 1)
    if [ -z "$result" ]; then
        result="FAIL: $name did not finish"
    fi
    echo "$result"
    case "$result" in
        PASS*) ;;
        *) status=1 ;;
    esac
}

for fields in 0 1; do
    name=accum_fields$fields
    if build $name tb_accum "-GFIELDS=$fields -GCLOSES=6" $accum $models "$repo/tests/accum/tb_accum.sv"; then
        run $name
    else
        echo "FAIL: $name does not build, see $out/$name.build.log"
        status=1
    fi
done

if build slice tb_slice "" $slice $models "$repo/tests/accum/tb_slice.sv"; then
    run slice
else
    echo "FAIL: slice does not build, see $out/slice.build.log"
    status=1
fi

exit $status
