# Partition detailed placement
source [file join [file dirname [info script]] .. common.tcl]
load_stage 5_scan_stitch

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design -case_ports

# Legalize and repair setup
# Hold waits for the clock tree, which alone gives the launch and capture times that it depends on.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_detail_place
