# Partition scan flop swap
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl
load_stage 2_floorplan

# Swap every flop of the core clock
swap_scan_flops $scan_twins {clk}
global_connect

save_stage 3_scan_swap
