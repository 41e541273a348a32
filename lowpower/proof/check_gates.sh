#!/bin/sh
# Proves for every unit with register clock gates that the gated RTL equals its reference, in
# which each gate is replaced by its enable as a load condition (make_reference.py), register by
# register in every step. Two planted faults in the gated copy must be refuted. Any other
# outcome, an error, a time-out or an undecided proof among them, fails.
#   check_gates.sh OUT PATCHED_RTL PATCH
set -u
out=$1
patched=$(cd "$2" && pwd) || exit 1
patch=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
here=$(cd "$(dirname "$0")" && pwd)
icg_x2=$(cd "$here/../../grade/proof" && pwd)/icg_model.v
for file in "$patch" "$icg_x2" "$here/icg_model.v" "$here/sram_stubs.v" "$here/prepare.ys.in" \
            "$here/gates.sby.in" "$patched/atic.v"; do
    [ -f "$file" ] || { echo "check_gates: missing $file"; exit 1; }
done
mkdir -p "$out"
cd "$out" || exit 1
out=$PWD
rm -rf reference planted_* unit_*
taps=$(sed -n 's/^ *parameter TAPS = \([0-9][0-9]*\).*/\1/p' "$patched/atic.v")
[ -n "$taps" ] || { echo "check_gates: no TAPS in $patched/atic.v"; exit 1; }

# The whole check stops after 900 s, so that CI keeps its budget
deadline=$(($(date +%s) + 900))

# Reference, then the planted faults on copies of the gated sources
python3 "$here/make_reference.py" "$patch" "$patched" reference > reference.log 2>&1 \
    || { cat reference.log; echo "check_gates: no reference"; exit 1; }
tail -1 reference.log

plant() { # name file old new
    cp -r "$patched" "planted_$1" &&
        python3 "$here/plant_fault.py" "planted_$1/$2" "$3" "$4"
}
plant register_gate atic_registers.v \
    ".enable    (request_seen | rst | axi_reset_request | axi_reset_q | table_read_valid)," \
    ".enable    (request_seen | rst | axi_reset_request | axi_reset_q)," || exit 1
plant step_gate atic_tap_update.v \
    ".enable    (correlation_done & fit_pass)," \
    ".enable    (correlation_done)," || exit 1

# One copy of a unit, flattened, registers exposed
prepare() { # job unit sources copy
    parameters=""
    if grep -q "parameter TAPS" "$3/$2.v"; then parameters="-chparam TAPS $taps"; fi
    sed -e "s|@MODELS@|$here/icg_model.v $icg_x2 $here/sram_stubs.v|" \
        -e "s|@SOURCES@|$(echo "$3"/*.v)|" -e "s|@UNIT@|$2|g" -e "s|@PARAMETERS@|$parameters|" \
        -e "s|@COPY@|$4|g" "$here/prepare.ys.in" > "$1/$4.ys"
    (cd "$1" && yosys -q -l "$4.log" -s "$4.ys" > /dev/null 2>&1)
}

# One job: miter, proof, and its verdict in the job's folder
run() { # name unit sources expected
    job=$out/unit_$1
    mkdir -p "$job"
    start=$(date +%s)
    if ! prepare "$job" "$2" "$3" gated || ! prepare "$job" "$2" "$out/reference" reference \
        || ! python3 "$here/make_miter.py" "$2" "$job/gated_unit_ports.txt" "$job/gated_ports.txt" \
                "$job/reference_ports.txt" "$job/miter.sv" > "$job/miter.log" 2>&1; then
        echo "check_gates: $1: no miter, see $job" > "$job/verdict"
        return
    fi
    sed -e "s|@UNIT@|$2|" "$here/gates.sby.in" > "$job/gates.sby"
    printf '%s\n' "$job/gated.il" "$job/reference.il" "$job/miter.sv" >> "$job/gates.sby"
    limit=$((deadline - $(date +%s)))
    if [ $limit -lt 10 ]; then
        echo "check_gates: $1: not run, the time budget is spent" > "$job/verdict"
        return
    fi
    (cd "$job" && timeout $limit sby -f gates.sby > sby.log 2>&1)
    code=$?
    seconds=$(($(date +%s) - start))
    log=$job/sby.log
    compared=$(sed 's/^make_miter: [a-z_]*: //' "$job/miter.log")
    if [ "$4" = proved ]; then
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

# Two at a time: the correlator array, the longest, beside all the others in turn
run correlator_array atic_correlator_array "$patched" proved &
while read -r name unit sources expected <&3; do
    run "$name" "$unit" "$sources" "$expected"
done 3<<EOF
capture atic_capture $patched proved
aligner atic_aligner $patched proved
tap_update atic_tap_update $patched proved
replay atic_replay $patched proved
tap_table atic_tap_table $patched proved
registers atic_registers $patched proved
register_gate atic_registers $out/planted_register_gate refuted
step_gate atic_tap_update $out/planted_step_gate refuted
EOF
wait

status=0
for name in capture aligner correlator_array tap_update replay tap_table registers register_gate step_gate; do
    verdict=$out/unit_$name/verdict
    if [ -f "$verdict" ]; then
        cat "$verdict"
        grep -q ": proved in \|: refuted in " "$verdict" || status=1
    else
        echo "check_gates: $name: no verdict"; status=1
    fi
done
exit $status
