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

# The benches need only the sources, so they run beside the flow, the frozen design's and
# release 1.0's one after the other. The releases' sources are patched first, so that no two
# steps make them at once. Release 1.1 differs from release 1.0 in its ID alone, so CI runs its
# bench without coverage and mutants, which its whole sign-off has.
step eco_source make eco-source metal-source
(
    start=$SECONDS
    make check-bench > "$logs/bench.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$logs/bench.seconds"
    start=$SECONDS
    make eco-check-bench > "$logs/eco_bench.log" 2>&1
    echo $? > "$logs/eco_bench.status"
    echo $((SECONDS - start)) > "$logs/eco_bench.seconds"
    exit $status
) &
bench=$!

# Release 1.1's bench compiles on a core of its own beside them
(
    start=$SECONDS
    make metal-check-bench BENCH_CHECKS=lock,design,bench > "$logs/metal_bench.log" 2>&1
    echo $? > "$logs/metal_bench.status"
    echo $((SECONDS - start)) > "$logs/metal_bench.seconds"
) &
metal_bench=$!

step flow make place
step equivalence make equivalence
step targets make check-targets
step floorplan make check-floorplan
step scan make check-scan
step reset make check-reset

# The ECO stage as far as its proof: the frozen layout to the end, the compare, the netlist
# patch and the proof that the patched netlist equals the new RTL
step eco make eco-proof

# The metal patch's guard on free spare inputs, with planted spares
step metal_guard make check-metal-guard

# The early sign-off run once the benches are done
wait $bench
report bench $? "$(cat "$logs/bench.seconds")"
wait $metal_bench
report eco_bench "$(cat "$logs/eco_bench.status")" "$(cat "$logs/eco_bench.seconds")"
report metal_bench "$(cat "$logs/metal_bench.status")" "$(cat "$logs/metal_bench.seconds")"
step early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
