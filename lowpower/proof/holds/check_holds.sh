#!/bin/sh
# Runs the hold proofs of release 2.1: each unit that the data holds touch, release 2.0's copy
# against release 2.1's, in a miter that compares the outputs that a later stage uses. Then it
# runs the same checks on release 2.1's sources with planted faults, which they must refute.
# Any other outcome, an error, a time-out or an undecided proof among them, fails.
# Further arguments name the only jobs to run, for work on one miter.
#   check_holds.sh OUT BEFORE_RTL AFTER_RTL [JOB...]
set -u
if [ $# -lt 3 ]; then
    echo "usage: check_holds.sh OUT BEFORE_RTL AFTER_RTL [JOB...]"
    exit 1
fi
before=$(cd "$2" && pwd) || exit 1
after=$(cd "$3" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
# Models of the kit's clock gates: ICGx1 for the register banks, ICGx2 for the SRAMs
icg_models="$(cd "$here/.." && pwd)/icg_model.v $(cd "$here/../../../grade/proof" && pwd)/icg_model.v"
for file in $icg_models; do
    [ -f "$file" ] || { echo "check_holds: missing $file"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$(pwd)
shift 3
only="$*"
status=0

# The miters are written for the design's size
for rtl in "$before" "$after"; do
    if ! grep -q "parameter TAPS = 12," "$rtl/atic.v"; then
        echo "check_holds: $rtl/atic.v does not set TAPS = 12"
        exit 1
    fi
done

holds=$here
. "$holds/copies.sh"

# One miter job: both copies, the pair module and the proof or search
miter_job() { # job miter mode depth limit after_rtl
    job=$1; miter=$2; mode=$3; depth=$4; limit=$5; copy_rtl=$6
    rm -rf "$out/$job"
    mkdir -p "$out/$job"
    cd "$out/$job" || return 1
    for copy in before after; do
        if [ $copy = before ]; then rtl=$before; defines=""; else rtl=$copy_rtl; defines="-DHOLDS"; fi
        files=$(unit_files $miter "$rtl")
        for file in $files "$here/$miter.held" "$here/${miter}_miter.sv"; do
            [ -f "$file" ] || { echo "missing $file"; return 1; }
        done
        sed -e "s|@DEFINES@|$defines|" -e "s|@FILES@|$files|" -e "s|@UNIT@|$(unit_name $miter)|g" \
            -e "s|@PARAMETERS@|-chparam TAPS 12|" -e "s|@PROBES@|$(probes $miter)|" \
            -e "s|@ABSTRACT@|$(abstraction $miter $copy)|" -e "s|@COPY@|$copy|g" -e "s|@MITER@|$miter|g" \
            "$here/prepare.ys.in" > $copy.ys
        timeout 300 yosys -q -s $copy.ys > $copy.log 2>&1 || { echo "synthesis of the $copy copy failed"; return 1; }
    done
    python3 "$here/pair_copies.py" $miter before_ports.txt before_all.txt after_ports.txt after_all.txt \
        "$here/$miter.held" ${miter}_pair.v > pair.log 2>&1 || { cat pair.log; return 1; }
    # A fault must show at a compared output, so its search leaves out the invariants
    if [ $mode = prove ]; then engine="smtbmc yices"; defines=""; else engine="abc bmc3"; defines="-DOUTPUTS_ONLY"; fi
    sed -e "s|@MODE@|$mode|" -e "s|@DEPTH@|$depth|" -e "s|@ENGINE@|$engine|" -e "s|@DEFINES@|$defines|" -e "s|@MITER@|$miter|g" \
        "$here/holds.sby.in" > $job.sby
    printf '%s\n' before.il after.il ${miter}_pair.v "$here/${miter}_miter.sv" >> $job.sby
    timeout $limit sby -f $job.sby > sby.log 2>&1
    echo $? > sby.rc
    cd "$out"
}

# The expression check of the datapath
expressions_job() { # job after_rtl
    job=$1
    rm -rf "$out/$job"
    mkdir -p "$out/$job"
    cd "$out/$job" || return 1
    for file in $(unit_files datapath "$before") $(unit_files datapath "$2"); do
        [ -f "$file" ] || { echo "missing $file"; return 1; }
    done
    sed -e "s|@BEFORE_FILES@|$(unit_files datapath "$before")|" -e "s|@AFTER_FILES@|$(unit_files datapath "$2")|" \
        -e "s|@TIES@|${ties#; }|" -e "s|@COUNTS@|$counts|" "$here/expressions.ys.in" > expressions.ys
    timeout 300 yosys -q -l expressions.log -s expressions.ys > yosys.log 2>&1
    echo $? > yosys.rc
    cd "$out"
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
    if [ "$2" = expressions ] || [ "$2" = expressions_fault ]; then
        rc=$(cat "$out/$1/yosys.rc" 2>/dev/null || echo none)
        if [ "$2" = expressions ]; then
            if [ "$rc" = 0 ] && grep -q "Equivalence successfully proven" "$out/$1/expressions_status.txt"; then
                echo "check_holds: $1: proved ($3 s)"
            else
                echo "check_holds: $1: not proved (exit $rc), see $out/$1/expressions.log"; status=1
            fi
        else
            if [ "$rc" != 0 ] && [ "$rc" != 124 ] && grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$out/$1/expressions.log"; then
                echo "check_holds: planted $1: refuted, as it must be ($3 s)"
            else
                echo "check_holds: planted $1: not refuted (exit $rc), see $out/$1/expressions.log"; status=1
            fi
        fi
        return
    fi
    rc=$(cat "$out/$1/sby.rc" 2>/dev/null || echo none)
    if [ "$2" = proof ]; then
        if [ "$rc" = 0 ] && grep -q "DONE (PASS, rc=0)" "$out/$1/sby.log"; then
            echo "check_holds: $1: proved ($3 s)"
        else
            echo "check_holds: $1: not proved (exit $rc), see $out/$1/sby.log"; status=1
        fi
    else
        if [ "$rc" = 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/$1/sby.log" && grep -q "failed assertion" "$out/$1/sby.log"; then
            echo "check_holds: planted $1: refuted, as it must be ($3 s)"
        else
            echo "check_holds: planted $1: not refuted (exit $rc), see $out/$1/sby.log"; status=1
        fi
    fi
}

run() { # job kind command...
    job=$1; kind=$2; shift 2
    if [ -n "$only" ] && ! echo " $only " | grep -q " $job "; then
        return
    fi
    start=$(date +%s)
    "$@" > "$out/$job.log" 2>&1 || { cd "$out"; echo "check_holds: $job: could not run, see $out/$job.log"; status=1; return; }
    cd "$out"
    verdict $job $kind $(( $(date +%s) - start ))
}

# Proofs: miter, mode, depth in steps (two to a clock cycle), time limit in seconds
run capture proof miter_job capture capture prove 6 600 "$after"
run datapath proof miter_job datapath datapath prove 6 600 "$after"
run expressions expressions expressions_job expressions "$after"
run tap_update proof miter_job tap_update tap_update prove 6 600 "$after"
run replay proof miter_job replay replay prove 6 120 "$after"

# Planted faults, each searched from reset deep enough to reach it, by bounded model checking
for fault in capture_positions heads_main_valid correlation_late sums_uncleared steps_late count_replay_only; do
    if [ -n "$only" ] && ! echo " $only " | grep -q " $fault "; then
        continue
    fi
    faulty $fault > "$out/$fault.log" 2>&1 || { echo "check_holds: planted $fault: could not apply, see $out/$fault.log"; status=1; continue; }
    case $fault in
        capture_positions) run $fault fault miter_job $fault capture bmc 12 120 "$out/sources/$fault/rtl" ;;
        heads_main_valid) run $fault fault miter_job $fault datapath bmc 40 240 "$out/sources/$fault/rtl" ;;
        correlation_late) run $fault fault miter_job $fault datapath bmc 48 300 "$out/sources/$fault/rtl" ;;
        sums_uncleared) run $fault expressions_fault expressions_job $fault "$out/sources/$fault/rtl" ;;
        steps_late) run $fault fault miter_job $fault tap_update bmc 12 120 "$out/sources/$fault/rtl" ;;
        count_replay_only) run $fault fault miter_job $fault replay bmc 16 120 "$out/sources/$fault/rtl" ;;
    esac
done
exit $status
