#!/bin/sh
# Four-state reset simulation on a netlist with one reset pin tied off
set -u
netlist=${1:-build/rfi_band/final.v}
work=build/checks/selftest_xprop
mkdir -p $work

# Tie off the reset of the flop behind the port that the case names
port=$(grep -v '^#' tests/cases/xprop_reset_cut.txt)
echo "selftest: tying RESET_B high on the flop that drives $port, in a copy of $netlist"
python3 - "$netlist" "$work/cut.v" "$port" <<'PY' || exit 1
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
cells = list(re.finditer(r"^ (\w+) (\\\S+ |\S+) \(([^;]*)\);", text, re.M))
net = port
for _ in range(8):
    driver = None
    for cell in cells:
        if re.search(r"\.(X|Y|Q)\(" + re.escape(net) + r"\s*\)", cell.group(3)):
            driver = cell
    if driver is None:
        sys.exit(f"selftest: nothing drives {net}")
    if "RESET_B" in driver.group(3):
        break
    net = re.search(r"\.A\(([^()]*?)\s*\)", driver.group(3)).group(1)
else:
    sys.exit(f"selftest: no flop behind {port}")
print(f"selftest: {driver.group(2).strip()} ({driver.group(1)}) drives {port}")
cell = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", driver.group(0), count=1)
open(target, "w").write(text[:driver.start()] + cell + text[driver.end():])
PY

# Run the check, which must fail in the simulation itself
rm -rf $work/run
if python3 scripts/xprop_sim.py --netlist $work/cut.v --top rfi_band --work $work/run; then
    echo "selftest: FAIL: the four-state simulation passed a netlist with a control flop out of reset"
    exit 1
fi
if ! grep -q "XPROP FAIL" $work/run/sim.log 2>/dev/null; then
    echo "selftest: FAIL: the check failed before its simulation judged the unreset flop"
    exit 1
fi
echo "selftest: PASS: the four-state simulation failed on the unreset flop, as it must"
