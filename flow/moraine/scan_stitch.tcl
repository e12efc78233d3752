# Top scan stitching
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
read_db $build_dir/4_global_place.odb

# Stitch chains 16 to 19 on the core clock and chain 20 on the ring clock
stitch_scan_chains {{clk rise 4 16} {rng_clk rise 1 20}} 1200

# Check constraints, macros and supplies
read_level_sdc
check_constrained $build_dir/5_scan_stitch.unconstrained.rpt
check_macros
check_supplies

save_stage 5_scan_stitch

# Write the netlist, and a copy without scan outputs for the equivalence check
# The reference has no chains, so the outputs that only the chains drive are left out of both.
write_verilog $build_dir/5_scan_stitch.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/5_scan_stitch.noscan.v
