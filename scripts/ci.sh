#!/bin/bash
# CI steps, each with its own log under build/ci; a failed step does not stop the others
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf 'ok    %-12s %5d s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-12s %5d s, log %s\n' "$name" "$seconds" "$logs/$name.log"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# The bench needs only the sources, so it runs beside the flow
(
    start=$SECONDS
    make check-bench > "$logs/bench.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$logs/bench.seconds"
    exit $status
) &
bench=$!

step flow make place
step equivalence make equivalence
step targets make check-targets
step floorplan make check-floorplan
step scan make check-scan
step reset make check-reset

# One sign-off run at a time
wait $bench
report bench $? "$(cat "$logs/bench.seconds")"
step early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
