#!/bin/sh
# Estimator partition unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/est/unit"
seed=${SEED:-1}

rm -rf "$out"
mkdir -p "$out"

python3 "$root/tests/est/gen.py" --out "$out" --params "$root/rtl/igs_params.vh" --seed "$seed"

iverilog -g2005 -o "$out/tb.vvp" -I "$root/rtl" -s tb_igs_est \
    "$root/tests/est/tb_igs_est.v" \
    "$root"/rtl/igs_est*.v \
    "$root/rtl/igs_accum.v" \
    "$root/rtl/igs_clock_gate.v" \
    "$root/rtl/igs_sram_256x64.v" \
    "$root/rtl/igs_sram_256x128.v" \
    "$root/tb/models/fakeram_256x64.v" \
    "$root/tb/models/fakeram_256x128.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v"

cd "$out"
vvp -n tb.vvp | tee sim.log
grep -q "^PASS igs_est" sim.log
