#!/bin/sh
# Self-test of the ring pass-through check
# The node is mutated to test only the high nibble of HOP, as the netlist run once behaved, so a packet
# with HOP 2 is taken as the node's own; the config run must then fail on the forwarded HOP byte.
set -u
cd "$(dirname "$0")/.."
SIMULATOR=${SIMULATOR:-sh tools/simulate.sh}
PDK_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${WORK:-build/checks/selftest_ring_pass}
rm -rf "$work"
mkdir -p "$work"

# Mutate the first-byte test
sed 's/(in_data != 8'"'"'d0)/(in_data[7:4] != 4'"'"'d0)/' rtl/top/ring_node.sv > "$work/ring_node.sv"
if cmp -s rtl/top/ring_node.sv "$work/ring_node.sv"; then
    echo "selftest ring pass: FAIL, the mutation did not apply"
    exit 1
fi

# List the files with the mutated node in place of the real one
list_files() {
    echo tb/sram_fault_pkg.sv
    for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
        echo tb/models/$macro.sv
    done
    echo "-v $PDK_CELLS/sg13g2_udp.v"
    echo "-v $PDK_CELLS/sg13g2_stdcell.v"
    python3 -c 'import json; d = json.load(open("designs/moraine.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
        | sed "s|^rtl/top/ring_node.sv$|$work/ring_node.sv|"
}

# Run the config test on the real node and on the mutant
status=0
for variant in real mutant; do
    list_files > "$work/$variant.f"
    [ $variant = real ] && sed -i "s|^$work/ring_node.sv$|rtl/top/ring_node.sv|" "$work/real.f"
    echo "selftest ring pass: config run on the $variant node"
    $SIMULATOR "$work/$variant.f" moraine_tb 1 0 +test=config > "$work/$variant.log" 2>&1
    if [ $variant = real ]; then
        if grep -q "^BENCH PASS" "$work/real.log"; then
            echo "selftest ring pass: real node passes"
        else
            echo "selftest ring pass: FAIL, the real node does not pass (see $work/real.log)"
            status=1
        fi
    else
        if grep -q "BENCH FAIL: forwarded " "$work/mutant.log"; then
            echo "selftest ring pass: mutant caught: $(grep -m1 'BENCH FAIL' "$work/mutant.log")"
        else
            echo "selftest ring pass: FAIL, the mutant was not caught on the forwarded packet (see $work/mutant.log)"
            status=1
        fi
    fi
done
exit $status
