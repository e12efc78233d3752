#!/bin/bash
# Project test steps
set -u
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4}
export TMPDIR=/tmp
passed=0
failed=0
failures=""

# Run one step and keep its verdict
step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "== $name: passed"
        passed=$((passed + 1))
    else
        echo "== $name: FAILED"
        failed=$((failed + 1))
        failures="$failures $name"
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
    signoff run "$config" -j "$THREADS" "$@"
}

# Check lock, design, bench, coverage and mutants of both levels
for level in rfi_band moraine; do
    step "signoff-$level" signoff_run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-$level
done

# Show the ring pass-through check failing on a node that takes a passing packet
step "selftest-ring-pass" sh scripts/selftest_ring_pass.sh

# Show the grid check failing on each bad grid
step "selftest-ir-em" sh scripts/selftest_ir_em_check.sh

# Lay out the partition through global placement and scan stitching
# The stitch stage fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or a supply pin off its net, and the floorplan stage on a grid that leaves a supply pin open.
step "flow-rfi_band" make scan-stitch-rfi_band

# Prove the stitched netlist equal to the RTL
step "equivalence-rfi_band" make equivalence-rfi_band

# Judge constraints and taps early on each level
step "early-rfi_band" signoff_run signoff/rfi_band.toml --early build/rfi_band/5_scan_stitch.def
step "synth-moraine" make synth-moraine
step "early-moraine" signoff_run signoff/moraine.toml --early build/moraine/synth/moraine.v

# Hold the partition to its floorplan and scan targets, and show the check failing on a bad one
step "floorplan-rfi_band" make check-floorplan-rfi_band CHAIN_STAGE=5_scan_stitch
step "floorplan-bad-case" make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
