#!/bin/sh
# Flat timing on a missing parasitics file and on a cut core period
set -u
layout=${LAYOUT:?set LAYOUT to the layout tool command}
build=${BUILD:-build}
top_spef=${TOP_SPEF_DIR:-$build/signoff/moraine}/parasitics
partition_spef=${PARTITION_SPEF_DIR:-$build/signoff/rfi_band}/parasitics
work=$build/checks/selftest_flat
mkdir -p $work
export TOP_NETLIST=$build/moraine/final.v PARTITION_NETLIST=$build/rfi_band/final.v

# Fail on a missing partition parasitics file
echo "selftest: partition parasitics from tests/cases/flat_missing.spef, which does not exist"
if CORNER=slow SIGNOFF_MODE=shift TOP_SPEF=$top_spef/slow_1p08V_125C.spef PARTITION_SPEF=tests/cases/flat_missing.spef \
    $layout scripts/flat_timing.tcl > $work/missing.log 2>&1; then
    echo "selftest: FAIL: flat timing passed without the partition's parasitics"
    exit 1
fi
grep "flat timing: FAIL" $work/missing.log

# Fail on the core clock cut to the period that the case names
period=$(grep -v '^#' tests/cases/flat_period_cut.txt)
echo "selftest: shift mode with the core clock cut to $period ns"
if CORNER=slow SIGNOFF_MODE=shift TOP_SPEF=$top_spef/slow_1p08V_125C.spef \
    PARTITION_SPEF=$partition_spef/slow_1p08V_125C.spef PERIOD_CUT=$period \
    $layout scripts/flat_timing.tcl > $work/period.log 2>&1; then
    echo "selftest: FAIL: flat timing passed a $period ns core period"
    exit 1
fi
grep -E "flat timing: (moraine|FAIL)" $work/period.log
grep -q "negative slack" $work/period.log || { echo "selftest: FAIL: the cut period failed for another cause"; exit 1; }
echo "selftest: PASS: flat timing failed on both bad inputs, as it must"
