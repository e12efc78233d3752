# Top scan flop swap
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl
load_stage 2_floorplan

# Swap the flops of the core and ring clocks
# The test port's flops on tck stay plain, because the TAP controls the scan test itself.
swap_scan_flops $scan_twins {clk rng_clk}
global_connect

save_stage 3_scan_swap
