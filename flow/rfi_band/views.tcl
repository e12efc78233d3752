# Partition views for the top
source [file join [file dirname [info script]] .. common.tcl]

# Read the routed partition without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set ::env(SDC_FOR_VIEWS) 1
load_stage 6_detail_place

# Time the extracted wires
read_spef $build_dir/rfi_band.spef

# Write the abstract once and the timing view of this session's corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/rfi_band.lef
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name rfi_band_$corner $build_dir/rfi_band_$corner.lib
