#!/bin/sh
# Proves release 3.0's tap table unit equal to release 2.1's at every output in every step with
# macro models that keep the word at one free tracked index, then refutes the same miter with two
# bits of the read word crossed in the new wrapper and with two bits of the write word crossed.
# Any other outcome, an error, a time-out or an undecided proof among them, fails.
#   check_table_contents.sh OUT T256_RTL LP_RTL
set -u
if [ $# -ne 3 ]; then
    echo "usage: check_table_contents.sh OUT T256_RTL LP_RTL"
    exit 1
fi
one_macro=$(cd "$2" && pwd) || exit 1
two_macros=$(cd "$3" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
models="$root/lowpower/proof/icg_model.v $root/grade/proof/icg_model.v $here/table_contents_models.v"
for file in $models "$here/table_contents_miter.sv" "$here/table_contents.ys.in" "$here/table_contents.sby.in" \
            "$root/lowpower/proof/plant_fault.py" \
            "$one_macro/atic_tap_table.v" "$one_macro/atic_sram_256x256.v" "$one_macro/atic_clock_gate.v" \
            "$two_macros/atic_tap_table.v" "$two_macros/atic_sram_256x128.v" "$two_macros/atic_clock_gate.v"; do
    [ -f "$file" ] || { echo "check_table_contents: missing $file"; exit 1; }
done
for tool in python3 yosys sby yosys-abc timeout; do
    command -v $tool > /dev/null || { echo "check_table_contents: $tool not found"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$PWD
rm -rf planted_read_swap planted_write_swap job_*

# Planted faults in the new wrapper: bits 127 and 128 crossed on the read word alone, then on
# the write word alone
plant() { # name old new
    mkdir "planted_$1"
    cp "$one_macro/atic_tap_table.v" "$one_macro/atic_sram_256x256.v" "$one_macro/atic_clock_gate.v" "planted_$1/"
    python3 "$root/lowpower/proof/plant_fault.py" "planted_$1/atic_sram_256x256.v" "$2" "$3" \
        > "planted_$1.log" 2>&1 || { cat "planted_$1.log"; exit 1; }
}
plant read_swap \
    ".rd_out  (read_data)" \
    ".rd_out  ({read_data[255:129], read_data[127], read_data[128], read_data[126:0]})"
plant write_swap \
    ".wd_in   (write_data)," \
    ".wd_in   ({write_data[255:129], write_data[127], write_data[128], write_data[126:0]}),"

# Model inputs of each copy, every half on its own slice of the word
hookup() { # half msb lsb
    printf 'connect -set %s.tracked_address tracked_address; ' "$1"
    printf 'connect -set %s.initial_word initial_word[%s:%s]; ' "$1" "$2" "$3"
    printf 'connect -set %s.other_word other_word[%s:%s]; ' "$1" "$2" "$3"
}
one_macro_hookup="$(hookup u_ram_table.u_macro.u_low 127 0)$(hookup u_ram_table.u_macro.u_high 255 128)"
two_macros_hookup="$(hookup u_ram_table_0.u_macro.u_half 127 0)$(hookup u_ram_table_1.u_macro.u_half 255 128)"

# One copy of the unit
prepare() { # job copy sources hookup
    sed -e "s|@MODELS@|$models|" -e "s|@SOURCES@|$3|" -e "s|@COPY@|$2|g" -e "s|@CONNECT@|$4|" \
        "$here/table_contents.ys.in" > "$1/$2.ys"
    (cd "$1" && timeout 120 yosys -q -l "$2.log" -s "$2.ys" > /dev/null 2>&1)
}

# One job, with its verdict in the job's folder
run() { # name one_macro_rtl expected
    job=$out/job_$1
    mkdir -p "$job"
    start=$(date +%s)
    if ! prepare "$job" one_macro "$2/atic_tap_table.v $2/atic_sram_256x256.v $2/atic_clock_gate.v" \
            "$one_macro_hookup" \
        || ! prepare "$job" two_macros "$two_macros/atic_tap_table.v $two_macros/atic_sram_256x128.v $two_macros/atic_clock_gate.v" \
            "$two_macros_hookup"; then
        echo "check_table_contents: $1: no copies of the unit, see $job" > "$job/verdict"
        return
    fi
    cp "$here/table_contents.sby.in" "$job/table_contents.sby"
    printf '%s\n' "$job/one_macro.il" "$job/two_macros.il" "$here/table_contents_miter.sv" >> "$job/table_contents.sby"
    (cd "$job" && timeout 600 sby -f table_contents.sby > sby.log 2>&1)
    code=$?
    seconds=$(($(date +%s) - start))
    log=$job/sby.log
    if [ "$3" = proved ]; then
        if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
            echo "check_table_contents: $1: proved in $seconds s"
        else
            echo "check_table_contents: $1: not proved (exit $code after $seconds s), see $log"
        fi
    else
        if [ $code -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "Assert failed" "$log" \
            && [ -f "$job/table_contents/engine_0/trace.vcd" ]; then
            echo "check_table_contents: planted $1: refuted in $seconds s, as it must be ($(grep -m1 -o "Assert failed in table_contents_miter: table_contents_miter\.sv:[0-9]*" "$log" | sed "s/.*: //"), trace $job/table_contents/engine_0/trace.vcd)"
        else
            echo "check_table_contents: planted $1: not refuted (exit $code after $seconds s), see $log"
        fi
    fi > "$job/verdict"
}

run contents "$one_macro" proved &
run read_swap "$out/planted_read_swap" refuted &
run write_swap "$out/planted_write_swap" refuted &
wait

status=0
for name in contents read_swap write_swap; do
    verdict=$out/job_$name/verdict
    if [ -f "$verdict" ]; then
        cat "$verdict"
        grep -q ": proved in \|: refuted in " "$verdict" || status=1
    else
        echo "check_table_contents: $name: no verdict"; status=1
    fi
done
exit $status
