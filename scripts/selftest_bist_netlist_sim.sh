#!/bin/sh
# BIST netlist simulation on swapped tile macros and on runs told of no fault
set -u
netlist=${1:-build/rfi_band/final.v}
work=build/checks/selftest_bist
rm -rf $work
mkdir -p $work
status=0
if [ -z "${SIMULATOR:-}" ]; then
    echo "selftest: FAIL: no simulator command: set SIMULATOR"
    exit 1
fi

# Swap the names of the V and H tile macros, so that each sits on the other's FAIL bit
echo "selftest: swapping the V and H tile macro names in a copy of $netlist"
python3 - "$netlist" "$work/swapped.v" <<'PY' || exit 1
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
names = {"u_tile_v.u_macro": "u_tile_h.u_macro", "u_tile_h.u_macro": "u_tile_v.u_macro"}
pattern = re.compile(r"^( RM_IHPSG13_\w+ \\u_drain\.)(u_tile_[vh]\.u_macro)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + names[match.group(2)], text)
if count != 2:
    sys.exit(f"selftest: {count} tile macros found, expected 2")
open(target, "w").write(text)
PY

# Run the check on the swapped macros, which must fail on the V tile's fault
if python3 scripts/bist_netlist_sim.py --level rfi_band --partition-netlist $work/swapped.v --work $work/swapped; then
    echo "selftest: FAIL: the BIST check passed a partition whose tile macros sit on each other's FAIL bits"
    status=1
elif grep -Eq "^rfi_band +V tile +u_drain.u_tile_v.u_macro +2 +FAIL +3 " $work/swapped/summary.txt; then
    echo "selftest: PASS: the V tile's fault run failed with FAIL bit 3, as it must"
else
    echo "selftest: FAIL: the check failed, but not on the V tile's fault run with FAIL bit 3"
    status=1
fi

# Drop the fault plusarg on its way to the simulator, so that no fault is planted
cat > $work/no_fault.sh <<'SH'
#!/bin/sh
for word do
    shift
    case $word in
        +sram_fault=*) ;;
        *) set -- "$@" "$word" ;;
    esac
done
exec $SIMULATOR "$@"
SH
echo "selftest: running the fault runs without planting a fault"
if python3 scripts/bist_netlist_sim.py --level rfi_band --partition-netlist $netlist --work $work/no_fault \
    --simulator "sh $work/no_fault.sh"; then
    echo "selftest: FAIL: the BIST check passed fault runs in which no fault was planted"
    status=1
elif grep -Eq '^rfi_band +clean run .* PASS +none ' $work/no_fault/summary.txt \
    && [ "$(grep -Ec '^rfi_band .* [0-3] +FAIL +none ' $work/no_fault/summary.txt)" = 4 ]; then
    echo "selftest: PASS: the clean run passed and all four fault runs failed with no FAIL bit, as they must"
else
    echo "selftest: FAIL: the check failed, but not on the four fault runs alone"
    status=1
fi
exit $status
