#!/bin/bash
# Proves that every gated bank of release 2.1 equals release 2.0's register in the cycles in which
# it is read (gate_reads.txt), with miters of release 2.0's units against release 2.1's. Planted
# faults must be refuted at a read, and the gate proof's own method must pass the two enable
# faults. Any other outcome, an error, a time-out or an undecided proof among them, fails.
# Further arguments name the only jobs to run, for work on one miter.
#   check_gate_reads.sh OUT BEFORE_RTL AFTER_RTL PATCH THREADS [JOB...]
set -u
if [ $# -lt 5 ]; then
    echo "usage: check_gate_reads.sh OUT BEFORE_RTL AFTER_RTL PATCH THREADS [JOB...]"
    exit 1
fi
before=$(cd "$2" && pwd) || exit 1
after=$(cd "$3" && pwd) || exit 1
patch=$(cd "$(dirname "$4")" && pwd)/$(basename "$4")
slots=$5
here=$(cd "$(dirname "$0")" && pwd)
proof=$(cd "$here/.." && pwd)
holds=$proof/holds
grade_proof=$(cd "$proof/../../grade/proof" && pwd)
icg_models="$proof/icg_model.v $grade_proof/icg_model.v"
for file in $icg_models "$patch" "$proof/sram_stubs.v" "$proof/make_reference.py" "$proof/make_miter.py" \
            "$proof/prepare.ys.in" "$proof/gates.sby.in" "$holds/copies.sh" "$holds/pair_copies.py" \
            "$holds/prepare.ys.in" "$holds/holds.sby.in" "$holds/expressions.ys.in" "$here/gate_reads.txt" \
            "$here/gate_reads.py"; do
    [ -f "$file" ] || { echo "check_gate_reads: missing $file"; exit 1; }
done
. "$holds/copies.sh"
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$(pwd)
shift 5
only="$*"

# The hold miters are written for the design's size
for rtl in "$before" "$after"; do
    if ! grep -q "parameter TAPS = 12," "$rtl/atic.v"; then
        echo "check_gate_reads: $rtl/atic.v does not set TAPS = 12"
        exit 1
    fi
done

# The whole check stops after 900 s, so that CI keeps its budget
deadline=$(($(date +%s) + 900))

# A job's time limit, cut to what is left; timeout takes 0 for no limit, so it never gets 0
limit() { # seconds
    left=$((deadline - $(date +%s)))
    [ "$left" -ge 1 ] || left=1
    if [ "$1" -lt "$left" ]; then echo "$1"; else echo "$left"; fi
}

# Sources and unit of each miter; the hold miters' own come from copies.sh
read_files() { # miter rtl
    case $1 in
        tap_table) echo "$icg_models $proof/sram_stubs.v $2/atic_tap_table.v $2/atic_sram_256x128.v $2/atic_clock_gate.v" ;;
        registers) echo "$icg_models $here/register_side.v $2/atic_registers.v $2/atic_axi_slave.v $2/atic_clock_gate.v" ;;
        *) unit_files "$1" "$2" ;;
    esac
}

read_unit() {
    case $1 in
        tap_table) echo atic_tap_table ;;
        registers) echo register_side ;;
        *) unit_name "$1" ;;
    esac
}

# The tap table has no TAPS parameter
read_parameters() {
    [ "$1" = tap_table ] || echo "-chparam TAPS 12"
}

# Miter module: this folder's, or the hold proofs' own
miter_file() {
    if [ -f "$here/$1_miter.sv" ]; then echo "$here/$1_miter.sv"; else echo "$holds/$1_miter.sv"; fi
}

# Banks of the patch's gates, read from release 2.1's design, against the table
banks_job() {
    cd "$out/banks" || return 1
    {
        echo "read_verilog -formal $icg_models $proof/sram_stubs.v $(echo "$after"/*.v)"
        echo "hierarchy -check -top atic -chparam TAPS 12"
        echo "proc"
        echo "opt_expr"
        echo "opt_clean"
        echo "write_json banks.json"
    } > banks.ys
    timeout "$(limit 120)" yosys -q -l banks.log -s banks.ys > /dev/null 2>&1 || { echo "synthesis failed"; return 1; }
    python3 "$here/gate_reads.py" banks "$here/gate_reads.txt" "$patch" banks.json > gate_reads.log 2>&1
    echo $? > banks.rc
}

# One miter job: both copies, the pair module with its read assertions, and the proof or search
miter_job() { # job miter mode depth seconds after_rtl
    job=$1; miter=$2; mode=$3; depth=$4; seconds=$5; copy_rtl=$6
    cd "$out/$job" || return 1
    for copy in before after; do
        if [ $copy = before ]; then rtl=$before; defines=""; else rtl=$copy_rtl; defines="-DHOLDS"; fi
        files=$(read_files "$miter" "$rtl")
        for file in $files "$(miter_file "$miter")"; do
            [ -f "$file" ] || { echo "missing $file"; return 1; }
        done
        sed -e "s|@DEFINES@|$defines|" -e "s|@FILES@|$files|" -e "s|@UNIT@|$(read_unit "$miter")|g" \
            -e "s|@PARAMETERS@|$(read_parameters "$miter")|" -e "s|@PROBES@|$(probes "$miter")|" \
            -e "s|@ABSTRACT@|$(abstraction "$miter" $copy)|" -e "s|@COPY@|$copy|g" -e "s|@MITER@|$miter|g" \
            "$holds/prepare.ys.in" > $copy.ys
        timeout "$(limit 300)" yosys -q -s $copy.ys > $copy.log 2>&1 || { echo "synthesis of the $copy copy failed"; return 1; }
    done
    if [ -f "$holds/$miter.held" ]; then held=$holds/$miter.held; else : > none.held; held=none.held; fi
    python3 "$holds/pair_copies.py" "$miter" before_ports.txt before_all.txt after_ports.txt after_all.txt \
        "$held" plain_pair.v > pair.log 2>&1 || { cat pair.log; return 1; }
    python3 "$here/gate_reads.py" pair "$here/gate_reads.txt" "$miter" plain_pair.v after_ports.txt after_all.txt \
        before_all.txt "${miter}_pair.v" >> pair.log 2>&1 || { cat pair.log; return 1; }
    if [ "$mode" = prove ]; then engine="smtbmc yices"; defines=""; else engine="abc bmc3"; defines="-DFAULT_SEARCH"; fi
    sed -e "s|@MODE@|$mode|" -e "s|@DEPTH@|$depth|" -e "s|@ENGINE@|$engine|" -e "s|@DEFINES@|$defines|" -e "s|@MITER@|$miter|g" \
        "$holds/holds.sby.in" > "$job.sby"
    printf '%s\n' before.il after.il "${miter}_pair.v" "$(miter_file "$miter")" >> "$job.sby"
    timeout "$(limit "$seconds")" sby -f "$job.sby" > sby.log 2>&1
    echo $? > sby.rc
}

# The expression check of the datapath, which its miter relies on
expressions_job() {
    cd "$out/expressions" || return 1
    sed -e "s|@BEFORE_FILES@|$(unit_files datapath "$before")|" -e "s|@AFTER_FILES@|$(unit_files datapath "$after")|" \
        -e "s|@TIES@|${ties#; }|" -e "s|@COUNTS@|$counts|" "$holds/expressions.ys.in" > expressions.ys
    timeout "$(limit 300)" yosys -q -l expressions.log -s expressions.ys > yosys.log 2>&1
    echo $? > yosys.rc
}

# The gate proof's own method on a planted fault: reference from the faulty sources, then its miter
blind_job() { # job unit fault_rtl
    job=$1; unit=$2; fault_rtl=$3
    cd "$out/$job" || return 1
    python3 "$proof/make_reference.py" "$patch" "$fault_rtl" reference > reference.log 2>&1 || { cat reference.log; return 1; }
    parameters=""
    if grep -q "parameter TAPS" "$fault_rtl/$unit.v"; then parameters="-chparam TAPS 12"; fi
    for copy in gated reference; do
        if [ $copy = gated ]; then sources=$fault_rtl; else sources=$out/$job/reference; fi
        sed -e "s|@MODELS@|$icg_models $proof/sram_stubs.v|" -e "s|@SOURCES@|$(echo "$sources"/*.v)|" \
            -e "s|@UNIT@|$unit|g" -e "s|@PARAMETERS@|$parameters|" -e "s|@COPY@|$copy|g" \
            "$proof/prepare.ys.in" > $copy.ys
        timeout "$(limit 300)" yosys -q -l $copy.log -s $copy.ys > /dev/null 2>&1 || { echo "synthesis of the $copy copy failed"; return 1; }
    done
    python3 "$proof/make_miter.py" "$unit" gated_unit_ports.txt gated_ports.txt reference_ports.txt miter.sv \
        > miter.log 2>&1 || { cat miter.log; return 1; }
    sed -e "s|@UNIT@|$unit|" "$proof/gates.sby.in" > gates.sby
    printf '%s\n' gated.il reference.il miter.sv >> gates.sby
    timeout "$(limit 120)" sby -f gates.sby > sby.log 2>&1
    echo $? > sby.rc
}

# Planted faults: a copy of release 2.1's sources with one patch each
faulty() { # fault
    rm -rf "$out/sources/$1"
    mkdir -p "$out/sources/$1"
    cp -r "$after" "$out/sources/$1/rtl" || return 1
    [ -f "$here/faults/$1.patch" ] || { echo "missing $here/faults/$1.patch"; return 1; }
    patch -d "$out/sources/$1" -p1 --quiet --no-backup-if-mismatch < "$here/faults/$1.patch"
}

verdict() { # job kind seconds
    job=$1; dir=$out/$1
    case $2 in
        banks)
            if [ "$(cat "$dir/banks.rc" 2>/dev/null)" = 0 ]; then
                echo "check_gate_reads: banks: $(tail -1 "$dir/gate_reads.log") ($3 s)"
            else
                echo "check_gate_reads: banks: not covered, see $dir/gate_reads.log"
            fi ;;
        expressions)
            rc=$(cat "$dir/yosys.rc" 2>/dev/null || echo none)
            if [ "$rc" = 0 ] && grep -q "Equivalence successfully proven" "$dir/expressions_status.txt" 2>/dev/null; then
                echo "check_gate_reads: expressions: proved ($3 s)"
            else
                echo "check_gate_reads: expressions: not proved (exit $rc), see $dir/expressions.log"
            fi ;;
        proof)
            rc=$(cat "$dir/sby.rc" 2>/dev/null || echo none)
            if [ "$rc" = 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
                echo "check_gate_reads: $job: proved, $(sed -n 's/^gate_reads: [a-z_]*: //p' "$dir/pair.log") ($3 s)"
            else
                echo "check_gate_reads: $job: not proved (exit $rc), see $dir/sby.log"
            fi ;;
        fault)
            rc=$(cat "$dir/sby.rc" 2>/dev/null || echo none)
            reads=$(grep -o "Assert failed in [a-z_]*\.u_pair: read_[A-Za-z0-9_]*" "$dir/sby.log" | sed 's/.*: //' | sort -u | head -3 | tr '\n' ' ')
            step=$(grep -m1 -o "summary: *failed assertion .* step [0-9]*" "$dir/sby.log" | sed 's/.* step //')
            if [ "$rc" = 2 ] && grep -q "DONE (FAIL, rc=2)" "$dir/sby.log" && [ -n "$reads" ] && [ -f "$dir/$job/engine_0/trace.vcd" ]; then
                echo "check_gate_reads: planted $job: refuted at step $step, as it must be ($3 s): ${reads% }"
            else
                echo "check_gate_reads: planted $job: not refuted at a read (exit $rc), see $dir/sby.log"
            fi ;;
        blind)
            rc=$(cat "$dir/sby.rc" 2>/dev/null || echo none)
            if [ "$rc" = 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
                echo "check_gate_reads: $job: the gate proof's reference method proves the planted fault, as expected ($3 s)"
            else
                echo "check_gate_reads: $job: the gate proof's reference method did not prove the planted fault (exit $rc), see $dir/sby.log"
            fi ;;
    esac
}

# One job in the background: its log, its verdict
run() { # job kind command...
    job=$1; kind=$2; shift 2
    (
        start=$(date +%s)
        rm -rf "$out/$job"
        mkdir -p "$out/$job"
        if [ $((deadline - $(date +%s))) -lt 10 ]; then
            echo "check_gate_reads: $job: not run, the time budget is spent"
        elif "$@" > "$out/$job.log" 2>&1; then
            verdict "$job" "$kind" $(($(date +%s) - start))
        else
            echo "check_gate_reads: $job: could not run, see $out/$job.log"
        fi > "$out/$job.verdict"
    ) &
}

# Jobs in the order of their length: name, threads, kind, command. A proof by k-induction runs
# its base case and induction step side by side, so it takes two threads.
list=$(cat <<EOF
tap_update 2 proof miter_job tap_update tap_update prove 6 600 $after
capture 2 proof miter_job capture capture prove 6 600 $after
datapath 2 proof miter_job datapath datapath prove 6 600 $after
tap_table 2 proof miter_job tap_table tap_table prove 4 300 $after
expressions 1 expressions expressions_job
stored_read_enable 1 fault miter_job stored_read_enable tap_table bmc 16 120 $out/sources/stored_read_enable/rtl
register_enable_late 1 fault miter_job register_enable_late registers bmc 16 120 $out/sources/register_enable_late/rtl
blind_stored_read_enable 1 blind blind_job blind_stored_read_enable atic_tap_table $out/sources/stored_read_enable/rtl
blind_register_enable_late 1 blind blind_job blind_register_enable_late atic_registers $out/sources/register_enable_late/rtl
pack_waiting_only 1 fault miter_job pack_waiting_only capture bmc 24 120 $out/sources/pack_waiting_only/rtl
broadcast_neighbour 1 fault miter_job broadcast_neighbour datapath bmc 48 300 $out/sources/broadcast_neighbour/rtl
steps_neighbour 1 fault miter_job steps_neighbour tap_update bmc 16 120 $out/sources/steps_neighbour/rtl
count_taken_dropped 1 fault miter_job count_taken_dropped replay bmc 24 120 $out/sources/count_taken_dropped/rtl
registers 2 proof miter_job registers registers prove 4 300 $after
replay 2 proof miter_job replay replay prove 6 120 $after
banks 1 banks banks_job
EOF
)
names=$(echo "$list" | cut -d' ' -f1)
if [ -n "$only" ]; then
    names=$(for name in $names; do echo " $only " | grep -q " $name " && echo "$name"; done)
fi

for fault in $(echo "$list" | awk '$3 == "fault" {print $1}'); do
    faulty $fault > "$out/$fault.patch.log" 2>&1 || { echo "check_gate_reads: planted $fault: could not apply, see $out/$fault.patch.log"; exit 1; }
done

declare -A threads_of
used=0
for name in $names; do
    read -r _ threads kind command <<< "$(echo "$list" | grep "^$name ")"
    [ "$threads" -le "$slots" ] || threads=$slots
    while [ $((used + threads)) -gt "$slots" ]; do
        wait -n -p finished
        used=$((used - threads_of[$finished]))
    done
    # shellcheck disable=SC2086
    run "$name" "$kind" $command
    threads_of[$!]=$threads
    used=$((used + threads))
done
wait

status=0
for name in $names; do
    if [ -f "$out/$name.verdict" ]; then
        cat "$out/$name.verdict"
        grep -q ": proved\|, as it must be\|as expected\|every one with a read line" "$out/$name.verdict" || status=1
    else
        echo "check_gate_reads: $name: no verdict"; status=1
    fi
done
exit $status
