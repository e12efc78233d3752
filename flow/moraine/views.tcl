# Top views for the chip
source [file join [file dirname [info script]] .. common.tcl]

# Read the routed top without driving cells
# A driving cell on a clock port would be counted into every arc of the model. The tree is built, so
# the constraints propagate the clocks and count port budgets from the mean arrival.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_level_sdc

# Time the extracted wires
read_spef $build_dir/views/moraine.spef

# Write the abstract once and the timing view of this session's corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/moraine.lef
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name moraine_$corner $build_dir/views/moraine_$corner.lib
