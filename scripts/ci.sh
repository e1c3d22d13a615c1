#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks of both levels
# ============================================================================

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export HOME="${HOME:-/tmp}"

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- tools
bash scripts/install_deps.sh > "$out/install.log" 2>&1 || {
    cat "$out/install.log"
    echo "ci: tool installation failed"
    echo "0 passed, 1 failed"
    exit 1
}

# ---------------------------------------------------------------- steps
# Each step runs in the background with its own log and leaves its exit
# code in a .rc file. Steps joined by && run in order.
declare -a steps=()

step() {
    local name=$1
    shift
    steps+=("$name")
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

lane_placed=build/flow/vce_lane/results/asap7/vce_lane/base/3_3_place_gp.odb
top_synth=build/flow/coquimbo_vce/results/asap7/coquimbo_vce/base/1_2_yosys.v

function_checks="lock,design,bench,coverage,mutants"

step function_top signoff run signoff/coquimbo_vce.toml --only "$function_checks" -j 3 \
    --out build/signoff/ci_function_top
step function_lane signoff run signoff/vce_lane.toml --only "$function_checks" -j 3 \
    --out build/signoff/ci_function_lane
step proof_regs make --no-print-directory check-proof-regs check-proof-regs-bad
step xcheck make --no-print-directory xcheck xcheck-bad
step read_latency make --no-print-directory check-read-latency check-read-latency-bad
step short_gaps make --no-print-directory check-short-gaps-bad
# The top is synthesized on partition views written from the placed
# partition of this run, so it waits for the partition flow. The thread
# count is in every stage's stamp, so each call is given the same one.
step flow env LANE_CORES=6 TOP_THREADS=6 bash -c "make vce_lane-global-place && \
    signoff run signoff/vce_lane.toml --early $lane_placed --out build/signoff/ci_early_lane && \
    make vce_lane-check-floorplan && \
    make vce_lane-check-floorplan-fault && \
    make check-spares-placed && \
    make vce_lane-abstract LANE_ABSTRACT_SOURCE=3_3_place_gp && \
    make coquimbo_vce-synth && \
    signoff run signoff/coquimbo_vce.toml --early $top_synth --out build/signoff/ci_early_top"
wait

# ---------------------------------------------------------------- summary
passed=0
failed=0
for name in "${steps[@]}"; do
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = "0" ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $rc), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -h "^SIGNOFF " "$out/$name.log" | sed 's/^/    /'
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
