#!/bin/sh
# Upper tap-table macro enabled in every cycle, against the clear run of the bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_DIR:-$root/build/mutants/table_enable}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(sed -n 's/^ *"\(rtl\/[a-z0-9_]*\.v\)",*$/\1/p' "$root/design.json")
if [ -z "$files" ] || [ ! -f "$cells" ]; then
    echo "table_enable: no RTL list in design.json or no cell model at $cells"
    exit 1
fi

# Clean and mutated copies of the frozen RTL
rm -rf "$work"
for copy in clean mutant; do
    mkdir -p "$work/$copy/rtl"
    cp "$root"/rtl/*.v "$work/$copy/rtl/"
done

# Only u_ram_table_1 gets the stuck wrapper, so ce_in of the upper macro is
# high in every cycle, reset and scan shift included.
mutant=$work/mutant/rtl
sed -e 's/^module atic_sram_256x128 (/module atic_sram_256x128_stuck (/' \
    -e 's/wire macro_enable = chip_enable & ~scan_en;/wire macro_enable = 1'"'"'b1;/' \
    "$mutant/atic_sram_256x128.v" > "$mutant/atic_sram_256x128_stuck.v"
sed -i 's/atic_sram_256x128 u_ram_table_1 (/atic_sram_256x128_stuck u_ram_table_1 (/' "$mutant/atic_tap_table.v"
if ! grep -q "wire macro_enable = 1'b1;" "$mutant/atic_sram_256x128_stuck.v" \
    || ! grep -q "^module atic_sram_256x128_stuck (" "$mutant/atic_sram_256x128_stuck.v" \
    || [ "$(grep -c 'atic_sram_256x128_stuck u_ram_table_1 (' "$mutant/atic_tap_table.v")" != 1 ] \
    || [ "$(grep -c 'atic_sram_256x128 u_ram_table_0 (' "$mutant/atic_tap_table.v")" != 1 ]; then
    echo "table_enable: the mutation did not apply"
    exit 1
fi

# Bench build, with the Verilator switches of the sign-off bench. The C++ is
# compiled without optimization, because the largest file of the model takes
# close to an hour at -O1 and the clear run takes well under a second at -O0.
build() {
    copy=$1
    sources=""
    for file in $files; do sources="$sources $work/$copy/$file"; done
    if [ "$copy" = mutant ]; then sources="$sources $mutant/atic_sram_256x128_stuck.v"; fi
    (cd "$root" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
        --Mdir "$work/$copy/obj" --cc --main --exe --prefix Vbench --top-module atic_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        -I"$root/tb" -I"$work/$copy/rtl" -I"$root" \
        "$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeram7_256x32.v "$root"/tb/models/fakeram_256x128.v \
        "$root/tests/unit/atic_clock_gate_cell.v" -v "$cells" $sources "$root/tb/atic_tb.sv") \
        > "$work/$copy/build.log" 2>&1 \
        && make -s -C "$work/$copy/obj" -f Vbench.mk -j "${JOBS:-3}" OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
        >> "$work/$copy/build.log" 2>&1 || {
        tail -n 20 "$work/$copy/build.log"
        echo "table_enable: $copy build failed"
        exit 1
    }
}

run() {
    copy=$1
    (cd "$root" && "$work/$copy/obj/bench" +verilator+seed+1 +test=clear +period_ns=1.0) > "$work/$copy/run.log" 2>&1 || true
}

build clean
build mutant
run clean
run mutant

# The clean copy passes, the mutant fails on the reset during a clear
status=0
if tail -n 5 "$work/clean/run.log" | grep -q "^BENCH PASS"; then
    echo "table_enable: clean copy passes"
else
    grep "^ERROR\|^BENCH" "$work/clean/run.log" | head -n 20
    echo "table_enable: FAIL, the clean copy does not pass"
    status=1
fi
grep "^ERROR\|^BENCH FAIL" "$work/mutant/run.log" | head -n 20 || true
if grep -q "^BENCH FAIL" "$work/mutant/run.log" \
    && grep -q "^ERROR at edge [0-9]*: reset during a clear: word" "$work/mutant/run.log"; then
    echo "table_enable: mutant refuted by the reset during a clear"
else
    echo "table_enable: FAIL, the mutant survives the reset during a clear"
    status=1
fi
exit $status
