#!/bin/sh
# Equivalence of a stitched netlist against the RTL
# Words: level, netlist without scan outputs, synthesis stages folder, work folder, then the RTL files.
set -eu
level=$1
netlist=$2
stages=$3
work=$4
shift 4

# The checker refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty="$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    liberty="$liberty $libs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
lib_words=""
lib_list=""
for file in $liberty; do
    lib_words="$lib_words --lib $file"
    lib_list="$lib_list${lib_list:+, }'$file'"
done

# Write the reference without scan outputs
# The partition is a box at the top, as in synthesis.
echo "equivalence: reference of $level"
boxes=""
clocks="['clk']"
if [ "$level" = moraine ]; then
    boxes="--blackbox rfi_band"
    clocks="['clk', 'rng_clk', 'tck']"
fi
gatesyn ref --top "$level" $lib_words $boxes --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Compare with scan shift off
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "equivalence: checking $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
