#!/bin/sh
# Hand-off read-back on a spoiled copy
# Words: hand-off folder, build folder, partition sign-off folder, top sign-off folder.
handoff=$1
build=$2
signoff_rfi_band=$3
signoff_moraine=$4
spoiled=$handoff-spoiled

# Copy the hand-off
echo "selftest: copying $handoff to $spoiled"
rm -rf "$spoiled"
cp -r "$handoff" "$spoiled" || exit 1

# Spoil one view of each kind
echo "selftest: one byte of the partition abstract changed"
sed -i '0,/SIZE/s/SIZE/SIZE /' "$spoiled/lef/rfi_band.lef"
echo "selftest: the first net of the partition's slow parasitics removed"
awk 'BEGIN { skip = 0; done = 0 }
     /^\*D_NET/ && !done { skip = 1 }
     skip && /^\*END/ { skip = 0; done = 1; next }
     !skip { print }' "$handoff/spef/rfi_band_slow.spef" > "$spoiled/spef/rfi_band_slow.spef"
echo "selftest: a delay on a port that does not exist added to the partition's functional constraints at the typical corner"
echo "set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {no_such_port}]" >> "$spoiled/sdc/rfi_band_func_typ.sdc"
echo "selftest: the top's drop removed from the grid report"
sed -i '/^ir\/em: moraine: worst drop/d' "$spoiled/ir_em/ir_em_check.txt"

# Read the spoiled copy back
$PYTHON scripts/handoff_verify.py --handoff "$spoiled" --build "$build" \
    --signoff rfi_band="$signoff_rfi_band" --signoff moraine="$signoff_moraine" > "$spoiled.log" 2>&1
status=$?
failures=0
for check in "partition lef" "timing rfi_band shift slow" "timing rfi_band func typ" "grid report"; do
    if grep -q "^FAIL $check:" "$spoiled/summary.txt"; then
        echo "selftest: the read-back failed $check, as it must"
    else
        echo "selftest: the read-back passed $check on a spoiled view"
        failures=$((failures + 1))
    fi
done
if [ "$status" -eq 0 ]; then
    echo "selftest: the read-back passed a spoiled hand-off"
    failures=$((failures + 1))
fi
rm -rf "$spoiled"
if [ "$failures" -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS"
