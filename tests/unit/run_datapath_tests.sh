#!/bin/sh
# Datapath cluster tests for every TAPS from 8 to 12: random and channel data
# (detector latency 127 and 0), then the reference model's cases
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}
rtl="atic_capture atic_aligner atic_correlator_array atic_tap_slice atic_tap_update atic_replay atic_sram_256x64 atic_sram_256x32"
sources=""
for module in $rtl; do
    sources="$sources $root/rtl/$module.v"
done
mkdir -p "$out"
models="$root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_256x32.v"

for taps in ${TAPS_LIST:-8 9 10 11 12}; do
    for seed in 1 2; do
        build=$out/datapath_t${taps}_s${seed}
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module datapath_tb -GTAPS=$taps -GSEED=$seed --Mdir "$build" \
            "$root/tests/unit/datapath_tb.sv" $sources $models > "$build.log" 2>&1
        "$build/Vdatapath_tb" | tee "$build.run" | grep -E 'FAIL|passed'
        tail -n 20 "$build.run" | grep -q ' 1 passed, 0 failed'
    done
done

for taps in ${TAPS_LIST:-8 9 10 11 12}; do
    for case in alpha beta gamma; do
        build=$out/cases_${case}_t${taps}
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module datapath_cases_tb -GTAPS=$taps -GCASE="\"$case\"" --Mdir "$build" \
            "$root/tests/unit/datapath_cases_tb.sv" $sources $models > "$build.log" 2>&1
        (cd "$root" && "$build/Vdatapath_cases_tb") | tee "$build.run" | grep -E 'FAIL|passed'
        tail -n 20 "$build.run" | grep -q ' 1 passed, 0 failed'
    done
done
