# Synthesis script
# Words: top, output folder, SDC, then the RTL files in compile order.
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read slow cells and macros
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the technology instead of a wire-load model
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef

# Map flops to plain cells; the layout swaps in their scan twins
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*}

# Keep registers as written
# Equal or constant registers would otherwise be joined, which the sign-off structure check cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# The partition is hardened apart, so the top sees it as a box.
if {$top eq "moraine"} {
    read_rtl -top $top -blackbox rfi_band {*}$rtl_files
    set_reset_inputs {rst_n rng_rst_n trst_n}
} else {
    read_rtl -top $top {*}$rtl_files
    set_reset_inputs {rst_n}
}
link_design $top

# Constrain in the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_cell_usage -flat
report_design_area
report_wns
report_tns
