# Partition functional ECO
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/rfi_band/scenes.tcl
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_scenes
widen_macro_hold
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set edits [open $build_dir/eco_edits.txt w]

# Note the release's cells and masters
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
puts "eco: release database holds [dict size $start_cells] cells"

# Set the routing layers and their capacity as the release did
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Take the fill out and open an incremental routing session
remove_fillers
global_route -start_incremental

# Tell flops, latches, clock gates and macros from logic
proc is_state {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]
        || [string match sg13g2_*lgcp* $master] || [string match RM_* $master]}
}

proc is_diode {iterm} {
    string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

# Record a net whose pins change
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Move a pin to another net, noting both nets
set sweep_from {}
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::sweep_from [$old getName]
    }
    $iterm connect $net
    touch $net
}

# The net that a patch reference names, made if it is not there yet
# A port's net is taken behind its input buffer, so that the port's load stays as the budget assumes.
set tie_count 0
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
        }
        pin {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "eco: no cell $first"
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]} $first _]_$second]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $first] getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![is_diode $iterm] ? $iterm : [continue]}}]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm X] getNet]
                }
            }
        }
        const {
            incr ::tie_count
            set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$::tie_count]
            set net [odb::dbNet_create $block eco_tie_net_$::tie_count]
            [$tie findITerm $pin] connect $net
        }
    }
    return $net
}

# Create the new registers as scan flops and the new gates
set new_cells {}
foreach item $eco_registers {
    lassign $item name master

    # Escape the bit brackets as the released registers' names have them
    # Unescaped, the layout's names no longer match the netlist's and the parasitics'.
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
}
foreach item $eco_cells {
    lassign $item name master
    lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] gates created"

# Wire the patched cones and the changed registers' pins
foreach item $eco_pins {
    lassign $item name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name for pin $pin"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set net [patch_net $reference]
    if {$inst ni $new_cells} {
        puts $edits "rewired $name/$pin [$net getName]"
    }
    rewire $iterm $net
}

# Drive changed outputs, through their port buffer where there is one
foreach item $eco_outputs {
    lassign $item port reference
    set net [patch_net $reference]
    set bterm [$block findBTerm $port]
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] findITerm A]
        }
    }
    if {$driver ne "NULL"} {
        rewire $driver $net
    } else {
        touch [$bterm getNet]
        lappend sweep_from [[$bterm getNet] getName]
        $bterm disconnect
        $bterm connect $net
        touch $net
    }
    puts $edits "rewired port $port [$net getName]"
}

# Give each new cell a place at the middle of the cells that it is wired to
proc middle_of_neighbours {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set place [middle_of_neighbours $inst]
        if {$place ne {}} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Find the nearest of a list of cells
proc nearest {inst names} {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance Inf
    foreach name $names {
        set other [[ord::get_db_block] findInst $name]
        if {$other eq "NULL"} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# Count the pins that a net drives, antenna diodes aside
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            incr count
        }
    }
    return $count
}

# Hang new registers on the clock, reset and scan enable nets of their nearest like register
# Only nets under the library's fanout limit of 8 are taken, because the tree's leaf buffers are not
# repaired again.
foreach item $eco_siblings {
    lassign $item name pin like
    set inst [$block findInst $name]
    set candidates {}
    foreach other $like {
        set register [$block findInst $other]
        if {$other in $eco_removed || $register eq "NULL"} {
            continue
        }
        set net [[$register findITerm $pin] getNet]
        if {$net ne "NULL" && [load_count $net] < 8} {
            lappend candidates $other
        }
    }
    set sibling [nearest $inst $candidates]
    if {$sibling eq "NULL"} {
        error "eco: no net for $name/$pin under the fanout limit"
    }
    rewire [$inst findITerm $pin] [[$sibling findITerm $pin] getNet]
    puts $edits "sibling $name/$pin [$sibling getName]"
    if {$pin eq "CLK"} {
        set enables [lmap other $like {
            set register [$block findInst $other]
            expr {$register ne "NULL" && $other ni $eco_removed
                && [load_count [[$register findITerm SCE] getNet]] < 8 ? $other : [continue]}
        }]
        set enable [nearest $inst $enables]
        rewire [$inst findITerm SCE] [[$enable findITerm SCE] getNet]
        puts $edits "sibling $name/SCE [$enable getName]"
    }
}

# Stitch each new register into the chain just ahead of its nearest scan flop of the same clock
# Inserting ahead of a flop leaves every chain's last flop as it was.
set new_links {}
foreach item $eco_siblings {
    lassign $item name pin like
    if {$pin ne "CLK"} {
        continue
    }
    set inst [$block findInst $name]
    set flops [lmap other $like {expr {$other in $eco_removed ? [continue] : $other}}]
    set next [nearest $inst $flops]
    set next_scan [$next findITerm SCD]
    set chain_net [$next_scan getNet]
    rewire [$inst findITerm SCD] $chain_net
    rewire $next_scan [patch_net [list pin $name Q]]
    lappend new_links [$next getName] $name
    puts $edits "chain $name ahead of [$next getName]"
}

# Take the removed registers off their chains and out
# The chain's next pin may sit behind hold buffers on the scan path; those go with the sweep.
proc chain_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list iterm $iterm]
        } elseif {[regexp {sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[chain_successors $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list bterm $bterm]
    }
    return $found
}
set removed_outputs {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    set chain_in [[$inst findITerm SCD] getNet]
    lappend removed_outputs [[[$inst findITerm Q] getNet] getName]
    foreach item [chain_successors [[$inst findITerm Q] getNet]] {
        lassign $item kind successor
        if {$kind eq "bterm"} {
            touch [$successor getNet]
            $successor disconnect
            $successor connect $chain_in
            touch $chain_in
        } else {
            rewire $successor $chain_in
        }
        puts $edits "chain bypass $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            lappend sweep_from [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    puts $edits "removed $name"
}

# Sweep gates left without a load
set swept 0
set pending [lsort -unique $sweep_from]
while {[llength $pending] > 0} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set live 0
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            lappend diodes [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set live 1
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$live} {
        continue
    }
    set state 0
    foreach driver $drivers {
        if {[is_state $driver]} {
            set state 1
        }
    }
    if {$state} {
        continue
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                touch $input
                lappend pending [$input getName]
            }
        }
        puts $edits "swept [$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
        incr swept
    }
    foreach diode $diodes {
        puts $edits "swept [$diode getName] [[$diode getMaster] getName]"
        odb::dbInst_destroy $diode
        incr swept
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
puts "eco: $swept cells swept"

# Tie low what still reads a removed register
# Such a load lies in a cone whose result does not depend on it, as the compare points proved, so any
# constant serves; the equivalence check confirms it.
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] == 0} {
        continue
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] eco_tie_removed_[incr tie_count]]
    [$tie findITerm L_LO] connect $net
    touch $net
    puts $edits "tied $name low for [load_count $net] loads"
}
global_connect

# Lock the release cells, so that only new cells move
proc lock_release_cells {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_release_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

# Legalize the new cells
lock_release_cells
detailed_placement
unlock_release_cells
check_placement

# Count the nets of new cells as touched
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
        }
    }
}

# Route the touched nets anew
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $edits "rerouted $name"
    incr rerouted
}
puts "eco: $rerouted nets lose their wires"

# Hold the release's other nets as they are
# Left free, the router moves release wires near the new cells to make way, and each moved net counts as
# rerouted against the release. Held nets still give way where a pin can't be reached otherwise.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] release nets held"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1

# Time the ECO routes on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes eco_route

# Hang late new registers on a later clock leaf
# A new register that ends deep ECO logic takes the clock net of a like register nearby whose clock comes
# later, if the paths from it and its hold keep room for the difference. The move is useful skew on a new
# register alone, so the release's clock tree keeps its cells and sinks.
proc pin_of {name pin} {
    set pins [get_pins -quiet "$name/$pin"]
    if {[llength $pins] == 0} {
        set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
    }
    return $pins
}
set skew_target 0.4
set skew_reach 150000
set hold_room 0.15
set skewed 0
foreach item $eco_siblings {
    lassign $item name pin like
    if {$pin ne "CLK"} {
        continue
    }
    set setup_in [get_property [pin_of $name D] slack_max]
    if {$setup_in >= $skew_target} {
        continue
    }
    set inst [$block findInst $name]
    set setup_out [get_property [pin_of $name CLK] slack_max]
    set hold_in [get_property [pin_of $name D] slack_min]
    set arrival [get_property [pin_of $name CLK] arrival_max_rise]
    set current [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best NULL
    set best_score [expr {min($setup_in, $setup_out)}]
    foreach other $like {
        set register [$block findInst $other]
        if {$other in $eco_removed || $register eq "NULL"} {
            continue
        }
        set net [[$register findITerm CLK] getNet]
        if {$net eq $current || [load_count $net] >= 8} {
            continue
        }
        lassign [$register getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > $skew_reach} {
            continue
        }
        set later [expr {[get_property [pin_of $other CLK] arrival_max_rise] - $arrival}]
        if {$later <= 0 || $hold_in - $later < $hold_room} {
            continue
        }
        set score [expr {min($setup_in + $later, $setup_out - $later)}]
        if {$score > $best_score + 0.01} {
            set best $net
            set best_score $score
            set best_later $later
        }
    }
    if {$best eq "NULL"} {
        puts "eco: no later clock leaf for $name, setup slack [format %.3f $setup_in] ns"
        continue
    }
    # Free both leaf nets first, since the route holds untouched release nets
    global_route -start_incremental
    foreach net [list $current $best] {
        $net setDoNotTouch 0
    }
    rewire [$inst findITerm CLK] $best
    foreach net [list $current $best] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts $edits "skewed $name [$best getName] [format %.3f $best_later]"
    puts "eco: $name moves to [$best getName], clock [format %.3f $best_later] ns later, setup slack [format %.3f $setup_in] ns"
    incr skewed
}
if {$skewed > 0} {
    detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
    report_scenes eco_skew
}

# Ask more hold margin where the chain got new links
# These short scan paths read about 0.05 ns lower in sign-off than here.
set link_clocks {}
foreach name [lsort -unique $new_links] {
    set pins [get_pins -quiet "$name/CLK"]
    if {[llength $pins] == 0} {
        set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
    }
    if {[llength $pins] == 0} {
        error "eco: no clock pin on $name"
    }
    lappend link_clocks {*}$pins
}
puts "eco: [llength $link_clocks] clock pins on new chain links"
foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold 0.08 $link_clocks
}

# Repair timing on extracted wires, rerouting what the repair changes
# Release cells stay locked in place, though repair may size them. The hold margin stays under the
# release's own worst hold slack here (0.04 to 0.05 ns), so that only paths that the ECO made get hold cells.
# The setup margin covers the 0.30 ns by which flat timing read the new leave_blocked path worse than this
# tool did in run r12. Held nets are not moved onto faster layers.
lock_release_cells
repair_routed_timing -setup_margin 0.35 -hold_margin 0.03 -skip_layers \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
    -repair_args {-skip_cell_moves} -route_args [list -output_drc $build_dir/eco_route_drc.rpt]
unlock_release_cells
report_scenes eco_repair

# Repair antennas on the new wires and route again where diodes went in
check_antennas
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
puts "eco: antenna repair returned $diodes"
lock_release_cells
detailed_placement
unlock_release_cells
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
check_antennas

# Free the held nets
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# List what changed against the release
set added 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        if {![string match sg13g2_fill_* $master]} {
            puts $edits "added $name $master"
            incr added
        }
    } elseif {[dict get $start_cells $name] ne $master && ![string match sg13g2_fill_* $master]} {
        puts $edits "resized $name [dict get $start_cells $name] $master"
        incr resized
    }
}
set removed 0
dict for {name master} $start_cells {
    if {![dict exists $present $name] && ![string match sg13g2_fill_* $master]} {
        incr removed
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, fill aside"
close $edits

# Save the final database, DEF and netlist
save_stage final
write_verilog $build_dir/final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_scenes eco
report_checks -path_delay max -scene func_slow -group_path_count 5 -format end
report_checks -path_delay min -scene func_fast -group_path_count 5 -format end
report_design_area

# Write a netlist without scan outputs for the equivalence check
# The reference has no chains, so the outputs that only the chains drive are left out of both.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/final.noscan.v
