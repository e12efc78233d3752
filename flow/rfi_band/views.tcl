# Partition views for the top
source [file join [file dirname [info script]] .. common.tcl]

# Read the placed partition without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set ::env(SDC_FOR_VIEWS) 1
load_stage 6_detail_place
estimate_parasitics -placement

# Write the abstract once and the timing view of this session's corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/rfi_band.lef
}
write_timing_model -library_name rfi_band_$corner $build_dir/rfi_band_$corner.lib
