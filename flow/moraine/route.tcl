# Top routing
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/moraine/scenes.tcl
set ::clock_tree_built 1
load_scenes 7_cts
widen_macro_hold
set block [ord::get_db_block]

# Put a diode beside each partition input and each gate that a partition drives
# The partitions' abstract carries no antenna areas, so the router can't see what the top's long wires do
# to the gates at either end of a partition port. A diode at each end takes that charge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc place_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master partition_diode_$::diode_count]
    incr ::diode_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
foreach inst [find_macros rfi_band] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $net [$box xCenter] [$box yCenter]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    place_diode $net {*}[$gate getLocation]
                }
            }
        }
    }
}
puts "route: $diode_count diodes at partition ports"
global_connect
detailed_placement
check_placement

# Set the routing layers and their capacity
# Signals and clocks stay on Metal2 to TopMetal1, and TopMetal2 carries the supply alone. Metal2 and Metal3
# keep room for pin access, which keeps detailed routing short.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Route globally and judge timing on the routes
global_route -congestion_report_file $build_dir/8_congestion.rpt
estimate_parasitics -global_routing
report_scenes routes

# Repair timing on the routes
global_route -start_incremental
repair_design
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

# Stop here unless timing is nearly met on the routes
set route_wns [worst_slack -max -scene func_slow]
if {$route_wns < -0.1} {
    error "route: setup misses by [format %.3f $route_wns] ns on the global routes; detailed routing not started"
}

# Route in detail
detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1
check_antennas
save_stage 9_detail_route

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes detail_route
