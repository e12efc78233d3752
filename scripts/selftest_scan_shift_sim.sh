#!/bin/sh
# Scan shift simulation on a netlist with one chain cut
set -u
netlist=${1:-build/rfi_band/final.v}
work=build/checks/selftest_scan
mkdir -p $work

# Cut the scan input named by the case
set -- $(grep -v '^#' tests/cases/scan_chain_cut.txt)
instance=$1
pin=$2
echo "selftest: cutting $pin of $instance in a copy of $netlist"
python3 - "$netlist" "$work/cut.v" "$instance" "$pin" <<'PY' || exit 1
import re, sys
source, target, instance, pin = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + instance + " ")
if start < 0:
    sys.exit(f"selftest: no instance {instance}")
end = text.index(";", start)
cell = text[start:end]
cut = re.sub(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", "." + pin + "(1'b0)", cell, count=1)
if cut == cell:
    sys.exit(f"selftest: {instance} has no pin {pin}")
open(target, "w").write(text[:start] + cut + text[end:])
PY

# Run the check, which must fail in the simulation itself
rm -rf $work/run
if python3 scripts/scan_shift_sim.py --netlist $work/cut.v --top rfi_band \
    --chain-log $(dirname $netlist)/5_scan_stitch.log --work $work/run; then
    echo "selftest: FAIL: the scan shift simulation passed a netlist with a cut chain"
    exit 1
fi
if ! grep -q "SCAN SHIFT FAIL" $work/run/sim.log 2>/dev/null; then
    echo "selftest: FAIL: the check failed before its simulation judged the cut chain"
    exit 1
fi
echo "selftest: PASS: the scan shift simulation failed on the cut chain, as it must"
