#!/bin/bash
# Proves that mutants which survive the bench change nothing at the block's ports: each unit
# is compared with a copy that carries the mutant, from reset, for every input sequence. A
# planted fault beside each mutant must be refuted. Any other outcome, an error, a time-out or
# an undecided proof among them, fails.
#   check_equivalent.sh OUT JOBS_FILE [JOB...]
set -u
if [ $# -lt 2 ]; then
    echo "usage: check_equivalent.sh OUT JOBS_FILE [JOB...]"
    exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
jobs_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
root=$(cd "$here/../.." && pwd)
icg_x1=$root/lowpower/proof/icg_model.v
for file in "$jobs_file" "$icg_x1" "$here/macros.v" "$here/prepare.ys.in" "$here/equivalent.sby.in" \
            "$here/make_miter.py" "$here/mutate.py"; do
    [ -f "$file" ] || { echo "check_equivalent: missing $file"; exit 1; }
done
mkdir -p "$1" || exit 1
cd "$1" || exit 1
out=$PWD
shift 2
only="$*"
limit=${EQUIVALENT_LIMIT:-600}
status=0

# One copy of the unit, flattened, its macros everted
prepare() { # job copy sources unit taps exposed
    parameters=""
    if grep -q "parameter TAPS" "$3/$4.v"; then parameters="-chparam TAPS $5"; fi
    expose_line=""
    [ "$6" = - ] || expose_line="expose $(echo "$6" | sed 's/,/ /g')"
    sed -e "s|@MODELS@|$here/macros.v $icg_x1|" -e "s|@SOURCES@|$(echo "$3"/*.v)|" -e "s|@EXPOSE@|$expose_line|" \
        -e "s|@UNIT@|$4|g" -e "s|@PARAMETERS@|$parameters|" -e "s|@COPY@|$2|g" \
        "$here/prepare.ys.in" > "$1/$2.ys"
    (cd "$1" && yosys -q -l "$2.log" -s "$2.ys" > /dev/null 2>&1) || { tail -5 "$1/$2.log"; return 1; }
}

# One job: copies, miter, proof and verdict
run() { # name rtl unit clock reset expect exposed assumption conditions macros file kind args...
    name=$1 rtl=$root/$2 unit=$3 clock=$4 reset=$5 expect=$6 exposed=$7 assumption=$8 conditions=$9 macros=${10} file=${11}
    shift 11
    job=$out/$name
    rm -rf "$job"
    mkdir -p "$job/design" "$job/mutant"
    start=$(date +%s)
    if [ ! -f "$rtl/atic.v" ]; then
        echo "FAIL  $name: no sources in $rtl"
        status=1
        return
    fi
    taps=$(sed -n 's/^ *parameter TAPS = \([0-9][0-9]*\).*/\1/p' "$rtl/atic.v")
    cp "$rtl"/*.v "$job/design/" && cp "$rtl"/*.v "$job/mutant/" || { status=1; return; }
    rm -f "$job/design/atic.v" "$job/mutant/atic.v"
    if ! python3 "$here/mutate.py" "$job/mutant/$file" "$@" > "$job/mutate.log" 2>&1 \
        || ! prepare "$job" design "$job/design" "$unit" "$taps" "$exposed" \
        || ! prepare "$job" mutant "$job/mutant" "$unit" "$taps" "$exposed" \
        || ! python3 "$here/make_miter.py" "$unit" "$clock" "$reset" "$job/design_ports.txt" \
                "$job/mutant_ports.txt" "$job/miter.sv" "$assumption" "$conditions" "$macros" > "$job/miter.log" 2>&1; then
        cat "$job/mutate.log" "$job/miter.log" 2>/dev/null
        echo "FAIL  $name: the miter could not be built"
        status=1
        return
    fi
    { cat "$here/equivalent.sby.in"; echo "$job/design.il"; echo "$job/mutant.il"; echo "$job/miter.sv"; } \
        > "$job/equivalent.sby"
    timeout "$limit" sby -f -d "$job/proof" "$job/equivalent.sby" > "$job/proof.log" 2>&1
    code=$?
    seconds=$(($(date +%s) - start))
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$job/proof.log" | tail -1)
    [ $code -eq 124 ] && verdict=TIMEOUT
    if [ "$expect" = proved ] && [ "$verdict" = PASS ] && [ $code -eq 0 ]; then
        echo "pass  $name: no input sequence tells the mutant apart ($seconds s)"
    elif [ "$expect" = refuted ] && [ "$verdict" = FAIL ]; then
        echo "pass  $name: planted fault refuted ($seconds s)"
        grep -m 1 "Assert failed in" "$job/proof.log" | sed 's/^.*Assert failed in/      assert failed in/'
    else
        echo "FAIL  $name: expected $expect, the proof ended ${verdict:-without a verdict} ($seconds s)"
        status=1
    fi
}

# Jobs: one line each, NAME RTL UNIT CLOCK RESET EXPECT EXPOSED ASSUMPTION CONDITIONS MACROS FILE KIND ARGS.
# They run side by side, at most EQUIVALENT_JOBS at a time, and report in the file's order.
parallel=${EQUIVALENT_JOBS:-3}
names=""
running=0
while IFS= read -r line; do
    case $line in ''|'#'*) continue ;; esac
    eval "set -- $line"
    if [ -n "$only" ] && ! echo " $only " | grep -q " $1 "; then continue; fi
    names="$names $1"
    mkdir -p "$out/$1"
    (status=0; run "$@" > "$out/$1.verdict" 2>&1; exit $status) &
    running=$((running + 1))
    if [ $running -ge "$parallel" ]; then
        wait -n 2> /dev/null || wait
        running=$((running - 1))
    fi
done < "$jobs_file"
wait
[ -n "$names" ] || { echo "check_equivalent: no job to run"; exit 1; }
for name in $names; do
    if [ -s "$out/$name.verdict" ]; then cat "$out/$name.verdict"; else echo "FAIL  $name: no verdict"; fi
    grep -q "^pass " "$out/$name.verdict" 2>/dev/null || status=1
done
exit $status
