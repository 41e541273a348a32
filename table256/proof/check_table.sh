#!/bin/sh
# Proves release 3.0's tap table unit (one 256 x 256 macro) equal to release 2.1's (two 256 x 128
# macros) at every output in every step, then refutes the same miter with two bits of the write
# word swapped between the halves in the new wrapper. Any other outcome, an error, a time-out or
# an undecided proof among them, fails.
#   check_table.sh OUT T256_RTL LP_RTL
set -u
if [ $# -ne 3 ]; then
    echo "usage: check_table.sh OUT T256_RTL LP_RTL"
    exit 1
fi
one_macro=$(cd "$2" && pwd) || exit 1
two_macros=$(cd "$3" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
models="$root/lowpower/proof/icg_model.v $root/grade/proof/icg_model.v $here/table_stand_ins.v"
for file in $models "$here/table_miter.sv" "$here/table.ys.in" "$here/table.sby.in" \
            "$root/lowpower/proof/plant_fault.py" \
            "$one_macro/atic_tap_table.v" "$one_macro/atic_sram_256x256.v" "$one_macro/atic_clock_gate.v" \
            "$two_macros/atic_tap_table.v" "$two_macros/atic_sram_256x128.v" "$two_macros/atic_clock_gate.v"; do
    [ -f "$file" ] || { echo "check_table: missing $file"; exit 1; }
done
for tool in python3 yosys sby yosys-abc timeout; do
    command -v $tool > /dev/null || { echo "check_table: $tool not found"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$PWD
rm -rf planted_write_swap job_*

# The planted fault: bits 127 and 128 of the write word swapped at the macro, while the read
# word stays in order
mkdir planted_write_swap
cp "$one_macro/atic_tap_table.v" "$one_macro/atic_sram_256x256.v" "$one_macro/atic_clock_gate.v" planted_write_swap/
python3 "$root/lowpower/proof/plant_fault.py" planted_write_swap/atic_sram_256x256.v \
    ".wd_in   (write_data)," \
    ".wd_in   ({write_data[255:129], write_data[127], write_data[128], write_data[126:0]})," \
    > planted_write_swap.log 2>&1 || { cat planted_write_swap.log; exit 1; }

# One copy of the unit
prepare() { # job copy sources
    sed -e "s|@MODELS@|$models|" -e "s|@SOURCES@|$3|" -e "s|@COPY@|$2|g" "$here/table.ys.in" > "$1/$2.ys"
    (cd "$1" && timeout 120 yosys -q -l "$2.log" -s "$2.ys" > /dev/null 2>&1)
}

# One job, with its verdict in the job's folder
run() { # name one_macro_rtl expected
    job=$out/job_$1
    mkdir -p "$job"
    start=$(date +%s)
    if ! prepare "$job" one_macro "$2/atic_tap_table.v $2/atic_sram_256x256.v $2/atic_clock_gate.v" \
        || ! prepare "$job" two_macros "$two_macros/atic_tap_table.v $two_macros/atic_sram_256x128.v $two_macros/atic_clock_gate.v"; then
        echo "check_table: $1: no copies of the unit, see $job" > "$job/verdict"
        return
    fi
    cp "$here/table.sby.in" "$job/table.sby"
    printf '%s\n' "$job/one_macro.il" "$job/two_macros.il" "$here/table_miter.sv" >> "$job/table.sby"
    (cd "$job" && timeout 600 sby -f table.sby > sby.log 2>&1)
    code=$?
    seconds=$(($(date +%s) - start))
    log=$job/sby.log
    if [ "$3" = proved ]; then
        if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
            echo "check_table: $1: proved in $seconds s"
        else
            echo "check_table: $1: not proved (exit $code after $seconds s), see $log"
        fi
    else
        if [ $code -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "Assert failed" "$log" \
            && [ -f "$job/table/engine_0/trace.vcd" ]; then
            echo "check_table: planted $1: refuted in $seconds s, as it must be ($(grep -m1 -o "table_miter\.sv:[0-9]*" "$log"), trace $job/table/engine_0/trace.vcd)"
        else
            echo "check_table: planted $1: not refuted (exit $code after $seconds s), see $log"
        fi
    fi > "$job/verdict"
}

run table "$one_macro" proved &
run write_swap "$out/planted_write_swap" refuted &
wait

status=0
for name in table write_swap; do
    verdict=$out/job_$name/verdict
    if [ -f "$verdict" ]; then
        cat "$verdict"
        grep -q ": proved in \|: refuted in " "$verdict" || status=1
    else
        echo "check_table: $name: no verdict"; status=1
    fi
done
exit $status
