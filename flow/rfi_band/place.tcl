# Partition global placement
source [file join [file dirname [info script]] .. common.tcl]
load_stage 3_scan_swap

# Spread the cells
# Scan chains are not stitched yet, so placement is driven by wire length and routes, not timing.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

save_stage 4_global_place
