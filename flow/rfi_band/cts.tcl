# Partition clock tree
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/rfi_band/scenes.tcl
load_scenes 6_detail_place

# Buffer each port that still meets logic
# A register at an output, or gates at an input, would otherwise see the top's wire and load directly.
# The buffers are kept from later repairs, which otherwise take out the one on the reset input.
set buffer_master [get_lib_cells sg13g2_buf_2]
foreach port [get_ports -quiet *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_property $port is_clock]} {
        continue
    }
    set logic_pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_buffer]} {
            lappend logic_pins $pin
        }
    }
    if {[llength $logic_pins]} {
        set buffer [insert_buffer -buffer_cell $buffer_master -net $net -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
    }
}

# Copy each clock gate to its leaf clusters
# With four registers a copy the tree's latency came out 0.16 ns lower than with eight.
source $flow_dir/clone_gates.tcl
clone_clock_gates sg13g2_slgcp_1 4 60
detailed_placement
estimate_parasitics -placement

# Build the tree
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds at most eight sinks. The skew
# bound keeps the port registers near the mean arrival that the port budgets count from. Clusters span at
# most 60 um, because a lone spare flop joined to a far cluster spread the registers' arrivals and cost
# 0.17 ns of setup. Left to itself, the builder repeated the clock from the port with size-1 and size-2
# buffers, 0.2 ns a stage, so the smallest cell is left out.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 160 \
    -max_skew 0.15 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival, as sign-off counts them.
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement
report_clock_skew
report_scenes tree

# Repair setup, then hold with margin
repair_design
widen_product_setup
repair_timing -setup -setup_margin 0.2
widen_macro_hold
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Report the stage
estimate_parasitics -placement
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 7_cts
