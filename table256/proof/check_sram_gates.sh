#!/bin/sh
# Runs the proof of the SRAM clock gates (check_sram_gates.sv) on release 3.0's wrappers, and
# twice on planted faults in the tap table's wrapper that its 256-bit monitor must refute: the
# macro clocked by clk without the gate, and a clock gate whose latch opens while the clock is
# high. Any other outcome, an error, a time-out or an undecided proof among them, fails.
#   check_sram_gates.sh OUT T256_RTL
set -u
if [ $# -ne 2 ]; then
    echo "usage: check_sram_gates.sh OUT T256_RTL"
    exit 1
fi
rtl=$(cd "$2" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
icg_model=$root/grade/proof/icg_model.v
for file in "$icg_model" "$here/macro_monitor.v" "$here/check_sram_gates.sv" "$here/sram_gates.sby.in" \
            "$root/lowpower/proof/plant_fault.py" \
            "$rtl/atic_sram_256x64.v" "$rtl/atic_sram_256x32.v" "$rtl/atic_sram_256x256.v"; do
    [ -f "$file" ] || { echo "check_sram_gates: missing $file"; exit 1; }
done
for tool in python3 yosys sby yosys-abc timeout; do
    command -v $tool > /dev/null || { echo "check_sram_gates: $tool not found"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$PWD
rm -rf planted_ungated gated ungated high_latch gated.* ungated.* high_latch.*

# The ungated fault: the macro's clock pin on clk, as before the clock gate
mkdir planted_ungated
cp "$rtl/atic_sram_256x256.v" planted_ungated/
python3 "$root/lowpower/proof/plant_fault.py" planted_ungated/atic_sram_256x256.v \
    ".clk     (macro_clk)," ".clk     (clk)," > planted_ungated.log 2>&1 || { cat planted_ungated.log; exit 1; }

write_job() { # name table_wrapper defines
    sed "s|@DEFINES@|$3|" "$here/sram_gates.sby.in" > "$1.sby"
    printf '%s\n' "$icg_model" "$here/macro_monitor.v" "$rtl/atic_sram_256x64.v" "$rtl/atic_sram_256x32.v" \
        "$2" "$here/check_sram_gates.sv" >> "$1.sby"
}
write_job gated "$rtl/atic_sram_256x256.v" ""
write_job ungated "$out/planted_ungated/atic_sram_256x256.v" "-DTABLE_ONLY"
write_job high_latch "$rtl/atic_sram_256x256.v" "-DTABLE_ONLY -DPLANT_HIGH_LATCH"

# One job, with its verdict in a file of its own
run() { # name expected
    start=$(date +%s)
    timeout 600 sby -f "$1.sby" > "$1.log" 2>&1
    code=$?
    seconds=$(($(date +%s) - start))
    if [ "$2" = proved ]; then
        if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$1.log"; then
            echo "check_sram_gates: $1: proved in $seconds s"
        else
            echo "check_sram_gates: $1: not proved (exit $code after $seconds s), see $out/$1.log"
        fi
    else
        if [ $code -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$1.log" && grep -q "failed assertion" "$1.log"; then
            failed=$(sed -n 's/.*summary: *failed assertion .* at \([a-z_.]*:[0-9]*\)\..*/\1/p' "$1.log" | paste -sd, -)
            echo "check_sram_gates: planted $1: refuted in $seconds s, as it must be (failed $failed)"
        else
            echo "check_sram_gates: planted $1: not refuted (exit $code after $seconds s), see $out/$1.log"
        fi
    fi > "$1.verdict"
}

run gated proved &
run ungated refuted &
run high_latch refuted &
wait

status=0
for job in gated ungated high_latch; do
    if [ -f "$job.verdict" ]; then
        cat "$job.verdict"
        grep -q ": proved in \|: refuted in " "$job.verdict" || status=1
    else
        echo "check_sram_gates: $job: no verdict"; status=1
    fi
done
exit $status
