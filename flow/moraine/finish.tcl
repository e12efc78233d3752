# Top finish
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/moraine/scenes.tcl
set ::clock_tree_built 1
load_scenes 9_detail_route

# Fill the rows
# Plain fill only, because the decap cells break the Metal1 spacing rule M1.b beside the rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Check the supplies and wiring
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# Save the final database, DEF and netlist
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes final
report_checks -path_delay max -scene func_slow -group_path_count 5 -format end
report_checks -path_delay min -scene func_fast -group_path_count 5 -format end
report_design_area
