# Partition routing
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/rfi_band/scenes.tcl
set ::clock_tree_built 1
load_scenes 7_cts
widen_macro_hold
set block [ord::get_db_block]

# Put a diode beside each input pin
# The abstract carries no antenna areas, so the top's router can't see what its long wires into these pins
# do to the gates behind them. A diode at each pin takes that charge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_bottom [[$block getCoreArea] yMin]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set name input_diode_[string map {[ _ ] _} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [[$bterm getBBox] xMin] $core_bottom
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
}
global_connect
detailed_placement
check_placement

# Set the routing layers and their capacity
# Signals stay on Metal2 to Metal5, under the TopMetal1 pin straps. Metal2 and Metal3 keep room for pin
# access, which keeps detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and judge timing on the routes
global_route -congestion_report_file $build_dir/8_congestion.rpt
estimate_parasitics -global_routing
report_scenes routes

# Repair timing on the routes
global_route -start_incremental
repair_design
widen_product_setup
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_congestion.rpt
check_placement

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# Report the stage
estimate_parasitics -global_routing
report_scenes global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 8_global_route

# Stop here when the routes miss by more than detailed routing and extraction win back
set route_wns [worst_slack -max -scene func_slow]
if {$route_wns < -0.3} {
    error "route: setup misses by [format %.3f $route_wns] ns on the global routes; detailed routing not started"
}

# Route in detail
detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1
check_antennas
save_stage 9_detail_route

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes detail_route
