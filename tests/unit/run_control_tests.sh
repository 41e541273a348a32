#!/bin/sh
# Builds and runs the unit tests of the control units with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

run() {
    name=$1
    shift
    top=$(basename "${1%.*}")
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --timescale 1ns/1ps -I"$root/tests/unit" --top-module "$top" \
        -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 || {
        cat "$build/$name.build.log"
        exit 1
    }
    for seed in $SEEDS; do
        "$build/$name/$name" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$name.$seed.log" 2>&1 || true
        if tail -n 5 "$build/$name.$seed.log" | grep -q "^BENCH PASS"; then
            echo "$name seed $seed: pass"
        else
            grep -m 20 "BENCH FAIL\|Error" "$build/$name.$seed.log" || tail -n 5 "$build/$name.$seed.log"
            echo "$name seed $seed: FAIL"
            status=1
        fi
    done
}

SEEDS=${SEEDS:-"1 2 3"}
status=0
rtl=$root/rtl
models=$root/tb/models
gate="$root/tests/unit/atic_clock_gate_cell.v -v $cells"

run fakeram_models_tb "$root/tests/unit/fakeram_models_tb.v" "$models/fakeram_256x64.v" \
    "$models/fakeram7_256x32.v" "$models/fakeram_256x128.v"
run atic_axi_slave_tb "$root/tests/unit/atic_axi_slave_tb.sv" "$rtl/atic_axi_slave.v" \
    "$rtl/atic_registers.v" "$rtl/atic_reset_sync.v" "$rtl/atic_clock_gate.v" $gate

# The same bench on the slave with the handshake mend and release 1.1's register file, which has
# the parity registers and version 2
make --no-print-directory -C "$root" handshake-source > "$build/handshake_source.log" 2>&1 || {
    cat "$build/handshake_source.log"
    exit 1
}
mended=$root/build/handshake/src/rtl
run atic_axi_slave_tb_handshake "$root/tests/unit/atic_axi_slave_tb.sv" "$mended/atic_axi_slave.v" \
    "$mended/atic_registers.v" "$mended/atic_reset_sync.v" "$mended/atic_clock_gate.v" $gate \
    +define+PARITY -GVERSION=2 -GREQUEST_AT_HANDSHAKE=1
run atic_tap_table_tb "$root/tests/unit/atic_tap_table_tb.sv" "$rtl/atic_tap_table.v" \
    "$rtl/atic_sram_256x128.v" "$rtl/atic_reset_sync.v" "$models/fakeram_256x128.v"
run atic_sequencer_tb "$root/tests/unit/atic_sequencer_tb.sv" "$rtl/atic_sequencer.v" \
    "$rtl/atic_registers.v" "$rtl/atic_axi_slave.v" "$rtl/atic_tap_table.v" "$rtl/atic_sram_256x128.v" \
    "$rtl/atic_reset_sync.v" "$rtl/atic_clock_gate.v" "$models/fakeram_256x128.v" $gate
files=$(sed -n 's/^ *"\(rtl\/[a-z0-9_]*\.v\)",*$/\1/p' "$root/design.json" | sed "s|^|$root/|")
for taps in 8 10 12; do
    name=atic_smoke_tb
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --timescale 1ns/1ps -I"$root/tests/unit" --top-module $name -GTAPS=$taps \
        -Mdir "$build/${name}_$taps" -o sim "$root/tests/unit/$name.sv" $files \
        "$models/fakeram_256x64.v" "$models/fakeram7_256x32.v" "$models/fakeram_256x128.v" \
        $gate > "$build/${name}_$taps.build.log" 2>&1 || {
        cat "$build/${name}_$taps.build.log"
        exit 1
    }
    if "$build/${name}_$taps/sim" +verilator+rand+reset+2 | tee "$build/${name}_$taps.log" | grep -q "^BENCH PASS"; then
        echo "$name TAPS $taps: pass"
    else
        grep "BENCH FAIL" "$build/${name}_$taps.log" | head -n 10
        echo "$name TAPS $taps: FAIL"
        status=1
    fi
done
exit $status
