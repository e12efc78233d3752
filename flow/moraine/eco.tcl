# Top ECO on the released routed database
source [file join [file dirname [info script]] .. common.tcl]
set step $::env(ECO_STEP)
set start_db $::env(START_DB)
set ::clock_tree_built 1

# Time the released top on the ECO'd partition's view of this session's corner
# The database still holds the released abstract, which read_db keeps over the LEF read before it. The make
# stage holds the two abstracts equal in size and pins, and timing comes from the Liberty view alone.
if {$step eq "time"} {
    set mode $::env(SIGNOFF_MODE)
    read_db $start_db
    read_spef $::env(TOP_SPEF)
    read_level_sdc
    puts "eco: partition timing view [lmap library [get_libs -quiet rfi_band*] {get_name $library}], $corner corner"

    report_checks -path_delay max -group_path_count 5 -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -format end -digits 3
    report_checks -path_delay max -through [get_pins -quiet u_band*/*] -format full_clock_expanded -digits 3
    report_checks -path_delay min -through [get_pins -quiet u_band*/*] -format full_clock_expanded -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Append this mode and corner's verdict
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "met" : "missed"}]
    set channel [open $::env(REPORT) a]
    puts $channel [format "%-6s %-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f   %s" $mode $corner \
        $setup [total_negative_slack -max] $hold [total_negative_slack -min] $verdict]
    close $channel
    puts "eco: $mode $corner $verdict"
    exit 0
}

if {$step ne "repair"} {
    error "eco: unknown step $step"
}

# Load the released top in every scene
source $flow_dir/moraine/scenes.tcl
read_db $start_db
read_scenes
widen_macro_hold
read_spef $::env(TOP_SPEF)
set block [ord::get_db_block]
report_scenes start

# Set the routing layers and their capacity as the release did
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Take the fill out before anything is recorded
remove_fillers

# Record each signal net's connections
# A net is rerouted only where a pin was added, removed or resized, so the rest of the wiring stays as released.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set released_pins [dict create]
foreach net [$block getNets] {
    dict set released_pins [$net getName] [net_pins $net]
}

# Lock every released cell
# Only cells that the repair adds or resizes then move in detailed placement; the lock is lifted once they stand.
set released_masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set released_masters [$inst getName] [[$inst getMaster] getName]
    }
}
puts "eco: [dict size $released_masters] released cells locked"

# Repair timing on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Free the released cells that repair resized, then place the new cells
set resized 0
set removed 0
dict for {name master} $released_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "eco: repair resized $resized and removed $removed released cells"
detailed_placement
dict for {name master} $released_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Unroute the nets whose pins changed
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Route the touched nets in detail
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
check_antennas

# Fill the rows and save the repaired top
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
save_stage final
write_verilog $build_dir/final.v

# Report timing on the new wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes repaired
report_design_area
