# Top clock tree
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/moraine/scenes.tcl
load_scenes 6_detail_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer each port that still meets logic or a partition
# A register or gate at a port, or a partition pin behind it, would otherwise see the outside wire and load
# directly. The port buffers, and buffers that placement already put at a port, are kept from later repairs,
# which would otherwise take some of them out again.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set buffer_master [get_lib_cells sg13g2_buf_2]
foreach port [get_ports -quiet *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $clock_ports} {
        continue
    }
    set logic_pins {}
    set buffers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend buffers $cell
        } else {
            lappend logic_pins $pin
        }
    }
    if {[llength $logic_pins]} {
        set buffer [insert_buffer -buffer_cell $buffer_master -net $net -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
    } elseif {[llength $buffers]} {
        set_dont_touch $buffers
    }
}
detailed_placement
estimate_parasitics -placement

# Take the partitions off the core clock
# The tree builder would hang them deep in the tree and delay the top's registers behind them, which
# puts the core clock's latency near 3.8 ns. They are hung on the root by hand once the tree stands.
set partitions [find_macros rfi_band]
set clock_net [[$block findBTerm clk] getNet]
foreach inst $partitions {
    [$inst findITerm clk] disconnect
}

# Copy each clock gate to its leaf clusters
source $flow_dir/clone_gates.tcl
clone_clock_gates sg13g2_slgcp_1 4 60
detailed_placement
estimate_parasitics -placement

# Build the trees
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds at most eight sinks.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.15
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement

# Hang the partitions on the clock root
# A strong buffer between each pair of facing clock pins drives them straight from the port, one for the
# northern pair and one for the southern.
set tree_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set core_middle [[$block getCoreArea] yCenter]
foreach side {north south} {
    set pins {}
    foreach inst $partitions {
        set pin [$inst findITerm clk]
        if {([[$pin getBBox] yCenter] > $core_middle) == ($side eq "north")} {
            lappend pins $pin
        }
    }
    set net [odb::dbNet_create $block clk_partitions_$side]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_partition_buffer_$side]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
        $pin connect $net
        incr x_sum [[$pin getBBox] xCenter]
        incr y_sum [[$pin getBBox] yCenter]
    }
    $buffer setLocation [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
set_dont_touch [get_cells clk_partition_buffer_*]
estimate_parasitics -placement

# Find the partitions' insertion delay in their slow timing view
# The view gives the clock tree inside the partition as a table over the slew at its clock pin. The
# midpoint of its early and late tables compares with the midpoint arrivals that the port budgets use.
proc view_insertion_delay {library slew} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\)\[^(\]*values\\(\"(\[^\"\]+)\"" $clock_pin -> template values
        regexp "lu_table_template\\($template\\)\[^(\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set share [expr {($slew - [lindex $index $i-1]) / ([lindex $index $i] - [lindex $index $i-1])}]
                set delay [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Measure the midpoint arrival at a pin in one scene
proc midpoint_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    return [expr {($early + $late) / 2.0}]
}

# Measure how far the partitions' registers lie behind the top's at the slow corner
proc partition_lead {} {
    set total 0.0
    foreach inst $::partitions {
        set pin [$inst getName]/clk
        set slew [get_property [get_pins $pin] slew_max]
        set total [expr {$total + [midpoint_arrival $pin func_slow] + [view_insertion_delay $::env(PARTITION_LIB) $slew]}]
    }
    return [expr {$total / [llength $::partitions] - [mean_clock_arrival clk func_slow]}]
}

# Delay the top's tree to the partitions' registers
# Buffers go in one at a time between the port and the tree's root until the top's mean arrival meets
# the partitions' registers, as the setup and hold budgets at their ports assume.
set chain_loads [lmap iterm $tree_roots {get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
set chain_location [lmap coordinate [[[lindex $tree_roots 0] getInst] getLocation] {expr {double($coordinate) / $dbu}}]
set chain_buffers {}
set lead [partition_lead]
puts [format "cts: partitions' registers lead the top's by %.3f ns before the delay chain" $lead]
while {$lead > 0.05 && [llength $chain_buffers] < 40} {
    set chain_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $chain_loads -location $chain_location \
        -buffer_name clk_delay -net_name clk_delay_net]
    lappend chain_buffers $chain_buffer
    set chain_loads [get_pins [get_full_name $chain_buffer]/A]
    estimate_parasitics -placement
    set lead [partition_lead]
}
puts [format "cts: %d delay buffers, partitions' registers lead the top's by %.3f ns" [llength $chain_buffers] $lead]
set_dont_touch $chain_buffers
detailed_placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival, as sign-off counts them.
read_scenes
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_scenes tree

# Repair setup, then hold with margin
repair_design
repair_timing -setup -setup_margin 0.2
widen_macro_hold
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Report the stage
estimate_parasitics -placement
puts [format "cts: partitions' registers lead the top's by %.3f ns after repair" [partition_lead]]
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 7_cts
