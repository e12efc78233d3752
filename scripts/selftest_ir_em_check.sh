#!/bin/sh
# IR and current density check on a good grid and on three bad inputs
set -u
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
cases=tests/cases/ir_em
run() {
    python3 scripts/ir_em_check.py --tech-lef $lef --level rfi_band:$cases/$1:$cases/grid.def \
        --level moraine:$cases/$2:$cases/grid.def
}

# Pass the good grid
echo "selftest: good grid, which must pass"
run pass_band pass_top || { echo "selftest: FAIL: the good grid failed"; exit 1; }

# Fail each bad input
for pair in "pass_band drop_over_top" "current_over_band pass_top" "column_missing pass_top"; do
    echo "selftest: $pair, which must fail"
    if run $pair; then
        echo "selftest: FAIL: the check passed $pair"
        exit 1
    fi
done
echo "selftest: PASS: the IR and current density check failed on every bad input, as it must"
