#!/bin/sh
# IR and current density check on good and bad grids
set -u
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
cases=tests/cases/ir_em
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
    python3 scripts/ir_em_check.py --tech-lef $lef --level rfi_band:$1:$3 --level moraine:$2:$3 >"$work/out" 2>&1
    status=$?
    cat "$work/out"
    return $status
}

# Add a follow-pin rail to the good grid
sed 's/^\( *\)+ USE POWER ;/\1NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )\n\1+ USE POWER ;/' \
    $cases/grid.def >"$work/rail.def"
grep -q FOLLOWPIN "$work/rail.def" || { echo "selftest: FAIL: could not add the rail"; exit 1; }

# Make a band level with its own current file
band() {
    mkdir -p "$work/$1/ir"
    cp $cases/pass_band/report.json "$work/$1/"
    { cat $cases/pass_band/ir/VDD.current.csv; printf '%s\n' "$2"; } >"$work/$1/ir/VDD.current.csv"
}
band rail_band "Metal1,20.4,3.78,Metal1,31.7,3.78,0.0001"
band rail_over_band "Metal1,20.4,3.78,Metal1,31.7,3.78,0.0003"
band wire_off_band "Metal5,10,30,Metal5,40,30,0.0001"
band via_off_band "Metal5,80,80,TopMetal1,80,80,0.0001"

# Pass the good grids
for pair in "$cases/pass_band $cases/pass_top $cases/grid.def" \
        "$work/rail_band $cases/pass_top $work/rail.def"; do
    echo "selftest: $pair, which must pass"
    run $pair || { echo "selftest: FAIL: the check failed a good grid"; exit 1; }
done

# Fail each bad input for its own reason
for case in "drop_over_top|$cases/pass_band $cases/drop_over_top $cases/grid.def|OVER the 2% limit" \
        "current_over_band|$cases/current_over_band $cases/pass_top $cases/grid.def|Metal5 .* over:" \
        "column_missing|$cases/column_missing $cases/pass_top $cases/grid.def|lacks the columns Current" \
        "rail_over_band|$work/rail_over_band $cases/pass_top $work/rail.def|Metal1 .* over:" \
        "wire_off_band|$work/wire_off_band $cases/pass_top $cases/grid.def|1 pieces lie on no drawn shape" \
        "via_off_band|$work/via_off_band $cases/pass_top $cases/grid.def|1 pieces lie on no drawn shape"; do
    name=${case%%|*}
    rest=${case#*|}
    reason=${rest#*|}
    echo "selftest: $name, which must fail"
    if run ${rest%%|*}; then
        echo "selftest: FAIL: the check passed $name"
        exit 1
    fi
    grep -q "$reason" "$work/out" || { echo "selftest: FAIL: $name failed without the message '$reason'"; exit 1; }
done
echo "selftest: PASS: the IR and current density check passed the good grids and failed every bad input, as it must"
