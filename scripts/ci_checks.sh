#!/bin/bash
# Project test steps
set -u
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4}
export TMPDIR=/tmp
results=build/ci/results
logs=build/ci/logs
rm -rf "$results" "$logs"
mkdir -p "$results" "$logs"

# Simulation jobs of each level's sign-off steps
# The two levels run side by side beside the layout steps, so each takes half of the cores that the layout
# leaves. Simulation results do not depend on the job count; layout steps keep THREADS pinned.
cores=$(nproc)
SIGNOFF_JOBS=${SIGNOFF_JOBS:-$(( (cores - THREADS) / 2 ))}
[ "$SIGNOFF_JOBS" -ge 1 ] || SIGNOFF_JOBS=1
echo "ci: $cores cores, $THREADS threads for layout, $SIGNOFF_JOBS simulation jobs for each level"

# Run one step of a lane and keep its verdict
step() {
    local lane=$1 name=$2
    shift 2
    local started=$SECONDS
    echo "== $lane: $name started: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "passed" > "$results/$name"
        echo "== $lane: $name passed in $((SECONDS - started)) s"
    else
        echo "FAILED" > "$results/$name"
        echo "== $lane: $name FAILED in $((SECONDS - started)) s"
    fi
}

# Run a sign-off configuration, failing where it is not written yet
signoff_run() {
    local config=$1
    shift
    if [ ! -f "$config" ]; then
        echo "$config is missing, so this check cannot run"
        return 1
    fi
    signoff run "$config" "$@"
}

# Check lock, design, bench, coverage and mutants of one level
level_lane() {
    local level=$1
    step "$level" "signoff-$level" signoff_run signoff/$level.toml -j "$SIGNOFF_JOBS" \
        --only lock,design,bench,coverage,mutants --out build/ci/signoff-$level
}

# Self-tests, the partition's flow to placement, equivalence, early checks and the floorplan check
layout_lane() {
    # Show the ring pass-through check failing on a node that takes a passing packet
    step layout selftest-ring-pass sh scripts/selftest_ring_pass.sh

    # Show the grid check failing on each bad grid
    step layout selftest-ir-em sh scripts/selftest_ir_em_check.sh

    # Lay out the partition through global placement and scan stitching
    # The stitch stage fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
    # or a supply pin off its net, and the floorplan stage on a grid that leaves a supply pin open.
    step layout flow-rfi_band make scan-stitch-rfi_band

    # Prove the stitched netlist equal to the RTL
    step layout equivalence-rfi_band make equivalence-rfi_band

    # Judge constraints and taps early on each level
    step layout early-rfi_band signoff_run signoff/rfi_band.toml -j "$THREADS" --early build/rfi_band/5_scan_stitch.def
    step layout synth-moraine make synth-moraine
    step layout early-moraine signoff_run signoff/moraine.toml -j "$THREADS" --early build/moraine/synth/moraine.v

    # Hold the partition to its floorplan and scan targets, and show the check failing on a bad one
    step layout floorplan-rfi_band make check-floorplan-rfi_band CHAIN_STAGE=5_scan_stitch
    step layout floorplan-bad-case make check-floorplan-bad
}

# Start the three lanes and wait for all of them
level_lane rfi_band &
level_lane moraine &
layout_lane &
wait

# Print each step's log and tally the verdicts
steps="signoff-rfi_band signoff-moraine selftest-ring-pass selftest-ir-em flow-rfi_band equivalence-rfi_band
early-rfi_band synth-moraine early-moraine floorplan-rfi_band floorplan-bad-case"
passed=0
failed=0
failures=""
for name in $steps; do
    echo "== $name: log"
    cat "$logs/$name.log" 2>/dev/null || echo "no log: the step did not run"
    verdict=$(cat "$results/$name" 2>/dev/null || echo "FAILED")
    echo "== $name: $verdict"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

echo "ci: $passed passed, $failed failed in $SECONDS s"
if [ "$failed" -gt 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
