#!/bin/bash
# CI steps, each with its own log under build/ci; a failed step does not stop the others
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A step runs once the steps it needs (a comma-separated list) have passed. Otherwise it fails
# without running, because its make target would try to rebuild what another step failed on,
# possibly beside a step that uses the same build folder.
step() {
    local name=$1 needs=$2
    shift 2
    local need
    for need in ${needs//,/ }; do
        if [ "$(cut -d' ' -f1 "$logs/$need.result" 2>/dev/null)" != 0 ]; then
            echo "not run: step $need did not pass" > "$logs/$name.log"
            echo "1 0" > "$logs/$name.result"
            return 1
        fi
    done
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$logs/$name.result"
    return "$status"
}

# Sources of every release, made once before any step reads them
step sources "" make eco-source metal-source handshake-source grade-source lp-source t256-source \
    build/grade_base/src/applied build/lowpower_base/src/applied build/table256_base/src/applied

# Steps beside the chain of layouts have minutes to spare and run at a lower priority
low="nice -n 10"

# Benches and the guard test need only the sources. Release 1.1 differs from release 1.0 in its
# ID and its AXI handshake, so CI runs its bench without coverage and mutants, which its whole
# sign-off has. The grade's RTL is release 1.1's with the SRAM clock gate: CI runs its bench,
# without coverage and mutants, and the proof of the gate.
# The frozen design and release 1.0 keep the AXI handshake fault: their axi_reset_cut run fails,
# and coverage, judged only when every run passes, is open with it. Their benches run with the
# default checks and end in SIGNOFF OPEN with only the bench, mutants and coverage rows of
# tb/pending open, so neither is signed off.
step bench sources $low make check-bench &
step eco_bench sources $low make eco-check-bench &
step metal_bench sources $low make handshake-check-bench BENCH_CHECKS=lock,design,bench &
step grade_bench sources $low make grade-check-bench BENCH_CHECKS=lock,design,bench &
step grade_gating sources $low make grade-check-gating &
step lp_bench sources $low make lp-check-bench BENCH_CHECKS=lock,design,bench &
# Release 2.1's proofs have time limits of their own, so they run at the layouts' priority
step lp_gates sources make lp-check-gates &
step lp_holds sources make lp-check-holds &
step lp_gate_reads sources make lp-check-gate-reads &
# Release 3.0: its bench without coverage and mutants, and its three proofs
step t256_bench sources $low make t256-check-bench BENCH_CHECKS=lock,design,bench &
step t256_proofs sources make t256-check-table t256-check-table-contents t256-check-sram-gates t256-check-gates &
step metal_guard "" make check-metal-guard &
# Assertions inside the design during every bench run. Two builds at a time, since each bench
# compile beside the sign-off benches takes up to 5 GB; the planted faults are run by hand.
step assertions sources $low make check-assertions ASSERTION_JOBS=2 &
# Proofs of the mutants that survive the bench
step mutant_proofs sources make check-mutant-proofs check-mutant-tests &

# The grade's and release 2.1's syntheses have build folders of their own
step grade_synth sources make grade-synth &
grade_synth=$!
step lp_synth sources make lp-synth &
lp_synth=$!
step t256_synth sources make t256-synth &
t256_synth=$!

# Frozen design through placement
step flow sources make place

# Checks of the placed frozen design, beside the layout that follows. They only read the
# placed database and write their own folders under build/flow/checks.
(
    step equivalence flow $low make equivalence
    step targets flow $low make check-targets
    step floorplan flow $low make check-floorplan
    step scan flow $low make check-scan
    step reset flow $low make check-reset
) &
step early flow $low make early &

# Synthesis of both releases, once the frozen synthesis has written the stamps that they read
step eco_synth flow make eco-synth &
eco_synth=$!
step metal_synth flow make metal-synth &
metal_synth=$!
step handshake_synth flow make handshake-synth &
handshake_synth=$!

# The layouts in order: frozen, release 1.0, release 1.1, then the grade's placement in release
# 1.1's outline. Each early sign-off runs beside the next layout.
step frozen_route flow make final
wait "$eco_synth"
step eco frozen_route,eco_synth make eco-proof
step eco_route eco make eco
step eco_early eco_route make eco-early &
wait "$metal_synth"
step metal eco_route,metal_synth make metal-layout
wait "$handshake_synth"
step handshake metal,handshake_synth make handshake
step handshake_early handshake make handshake-early &
wait "$grade_synth"
wait "$lp_synth"
step grade_place metal,grade_synth make grade-place
step grade_early grade_place make grade-early &
step lp_place metal,lp_synth make lp-flow-place
step lp_early lp_place make lp-early &
wait "$t256_synth"
step t256_place metal,t256_synth make t256-flow-place
step t256_early t256_place make t256-early
wait

passed=0
failed=0
for name in sources flow equivalence targets floorplan scan reset early frozen_route eco_synth eco eco_route \
    eco_early metal_synth metal handshake_synth handshake handshake_early grade_synth grade_place grade_early metal_guard bench eco_bench metal_bench \
    grade_bench grade_gating lp_synth lp_place lp_early lp_bench lp_gates lp_holds lp_gate_reads t256_synth t256_place t256_early \
    t256_bench t256_proofs mutant_proofs assertions; do
    status=1
    seconds=0
    [ -f "$logs/$name.result" ] && read -r status seconds < "$logs/$name.result"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf 'ok    %-12s %5d s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-12s %5d s, log %s\n' "$name" "$seconds" "$logs/$name.log"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
