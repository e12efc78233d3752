# Top extraction
source [file join [file dirname [info script]] .. common.tcl]
read_db $build_dir/final.odb

# Extract the routed wires
# The rules file holds one model, the one that sign-off extracts with; the corners differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
file mkdir $build_dir/views
write_spef $build_dir/views/moraine.spef
