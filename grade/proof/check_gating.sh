#!/bin/sh
# Runs the proof of the SRAM clock gate (check_gating.sv) on the grade's wrappers, and twice on
# planted faults that it must refute: release 1.1's ungated wrappers, and a clock gate whose
# latch opens while the clock is high. Any other outcome, an error or an undecided proof among
# them, fails.
#   check_gating.sh OUT GRADE_RTL UNGATED_RTL
set -u
out=$1
gated=$(cd "$2" && pwd) || exit 1
ungated=$(cd "$3" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
cd "$out" || exit 1
rm -rf gated* ungated* high_latch*

write_job() { # name wrappers defines
    sed "s|@DEFINES@|$3|" "$here/gating.sby.in" > "$1.sby"
    for file in "$here/icg_model.v" "$here/macro_monitor.v" "$here/check_gating.sv" \
                "$2/atic_sram_256x64.v" "$2/atic_sram_256x32.v" "$2/atic_sram_256x128.v"; do
        [ -f "$file" ] || { echo "check_gating: missing $file"; exit 1; }
        echo "$file" >> "$1.sby"
    done
}
write_job gated "$gated" ""
write_job ungated "$ungated" ""
write_job high_latch "$gated" "-DPLANT_HIGH_LATCH"

status=0
for job in gated ungated high_latch; do
    timeout 600 sby -f "$job.sby" > "$job.log" 2>&1
    code=$?
    if [ $job = gated ]; then
        if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$job.log"; then
            echo "check_gating: $job: proved"
        else
            echo "check_gating: $job: not proved (exit $code), see $out/$job.log"; status=1
        fi
    else
        if [ $code -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$job.log" && grep -q "failed assertion" "$job.log"; then
            echo "check_gating: planted $job: refuted, as it must be"
        else
            echo "check_gating: planted $job: not refuted (exit $code), see $out/$job.log"; status=1
        fi
    fi
done
exit $status
