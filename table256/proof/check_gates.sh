#!/bin/sh
# Proves release 3.0's tap table unit equal to its reference, in which each register clock gate
# is replaced by its enable as a load condition, register by register in every step (release
# 2.1's register gate proof, with the 256 x 256 stand-in). Two planted faults in the gated copy
# must be refuted. Any other outcome, an error, a time-out or an undecided proof among them, fails.
#   check_gates.sh OUT T256_RTL PATCH
set -u
if [ $# -ne 3 ]; then
    echo "usage: check_gates.sh OUT T256_RTL PATCH"
    exit 1
fi
patched=$(cd "$2" && pwd) || exit 1
patch=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
released=$root/lowpower/proof
models="$released/icg_model.v $root/grade/proof/icg_model.v $here/table_stand_ins.v"
for file in "$patch" $models "$released/make_reference.py" "$released/make_miter.py" "$released/plant_fault.py" \
            "$released/prepare.ys.in" "$released/gates.sby.in" "$patched/atic_tap_table.v" "$patched/atic_sram_256x256.v"; do
    [ -f "$file" ] || { echo "check_gates: missing $file"; exit 1; }
done
for tool in python3 yosys sby yosys-abc timeout; do
    command -v $tool > /dev/null || { echo "check_gates: $tool not found"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$PWD
rm -rf reference planted_* unit_*

# Reference, then the planted faults on copies of the gated sources
python3 "$released/make_reference.py" "$patch" "$patched" reference > reference.log 2>&1 \
    || { cat reference.log; echo "check_gates: no reference"; exit 1; }
grep "atic_tap_table.v" reference.log

plant() { # name old new
    cp -r "$patched" "planted_$1" &&
        python3 "$released/plant_fault.py" "planted_$1/atic_tap_table.v" "$2" "$3" > "planted_$1.log" 2>&1 \
        || { cat "planted_$1.log"; exit 1; }
}
plant read_gate \
    ".enable    (lookup_read_valid | axi_read_issued | cal_read_issued)," \
    ".enable    (lookup_read_valid | cal_read_issued),"
plant stored_gate \
    ".enable    (cal_read_issued)," \
    ".enable    (cal_read_issued | lookup_read_valid),"

# One copy of the unit, flattened, registers exposed
prepare() { # job sources copy
    sed -e "s|@MODELS@|$models|" -e "s|@SOURCES@|$(echo "$2"/*.v)|" -e "s|@UNIT@|atic_tap_table|g" \
        -e "s|@PARAMETERS@||" -e "s|@COPY@|$3|g" "$released/prepare.ys.in" > "$1/$3.ys"
    (cd "$1" && timeout 120 yosys -q -l "$3.log" -s "$3.ys" > /dev/null 2>&1)
}

# One job: miter, proof, and its verdict in the job's folder
run() { # name sources expected
    job=$out/unit_$1
    mkdir -p "$job"
    start=$(date +%s)
    if ! prepare "$job" "$2" gated || ! prepare "$job" "$out/reference" reference \
        || ! python3 "$released/make_miter.py" atic_tap_table "$job/gated_unit_ports.txt" "$job/gated_ports.txt" \
                "$job/reference_ports.txt" "$job/miter.sv" > "$job/miter.log" 2>&1; then
        echo "check_gates: $1: no miter, see $job" > "$job/verdict"
        return
    fi
    sed -e "s|@UNIT@|atic_tap_table|" "$released/gates.sby.in" > "$job/gates.sby"
    printf '%s\n' "$job/gated.il" "$job/reference.il" "$job/miter.sv" >> "$job/gates.sby"
    (cd "$job" && timeout 600 sby -f gates.sby > sby.log 2>&1)
    code=$?
    seconds=$(($(date +%s) - start))
    log=$job/sby.log
    compared=$(sed 's/^make_miter: [a-z_]*: //' "$job/miter.log")
    if [ "$3" = proved ]; then
        if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
            echo "check_gates: $1: proved in $seconds s ($compared)"
        else
            echo "check_gates: $1: not proved (exit $code after $seconds s), see $log"
        fi
    else
        if [ $code -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "Assert failed" "$log" \
            && [ -f "$job/gates/engine_0/trace.vcd" ]; then
            echo "check_gates: planted $1: refuted in $seconds s, as it must be ($(grep -m1 -o "miter\.sv:[0-9]*" "$log"), trace $job/gates/engine_0/trace.vcd)"
        else
            echo "check_gates: planted $1: not refuted (exit $code after $seconds s), see $log"
        fi
    fi > "$job/verdict"
}

# Only the tap table differs from release 2.1, so the other units' proofs (lowpower/proof) stand
run tap_table "$patched" proved &
run read_gate "$out/planted_read_gate" refuted &
run stored_gate "$out/planted_stored_gate" refuted &
wait

status=0
for name in tap_table read_gate stored_gate; do
    verdict=$out/unit_$name/verdict
    if [ -f "$verdict" ]; then
        cat "$verdict"
        grep -q ": proved in \|: refuted in " "$verdict" || status=1
    else
        echo "check_gates: $name: no verdict"; status=1
    fi
done
exit $status
