# Top functional ECO
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/moraine/scenes.tcl
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_scenes
widen_macro_hold
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set edits [open $build_dir/eco_edits.txt w]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Note the release's cells and masters
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
puts "eco: release database holds [dict size $start_cells] cells"
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes release

# Set the routing layers and their capacity as the release did
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Take the fill out and open an incremental routing session
remove_fillers
global_route -start_incremental

# Tell flops, latches, clock gates, SRAMs and partitions from logic
proc is_state {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {[$master isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]
        || [string match sg13g2_*lgcp* $name] || [string match RM_* $name]}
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

# Give the net that a patch reference names, made if it is not there yet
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
    puts $edits "register $name [dict get $scan_twins $master]"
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

# Give each new cell a place at the middle of the standard cells that it is wired to
# Partitions and SRAMs are left out, because their origin says nothing of where their pin lies.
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
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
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

# Count a net's loads
proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Find the nearest of a list of cells whose net on a pin has room for one more load
# The kit's fanout limit of 8 holds for clock and reset leaves too. Where every such net is full, the
# nearest cell is taken and the limit check names the net.
proc nearest {inst names {pin ""}} {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance Inf
    set roomy NULL
    set roomy_distance Inf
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
        if {$pin ne "" && $distance < $roomy_distance && [load_count [[$other findITerm $pin] getNet]] < 8} {
            set roomy $other
            set roomy_distance $distance
        }
    }
    if {$roomy ne "NULL"} {
        return $roomy
    }
    return $best
}

# Hang new registers on the clock, reset and scan enable nets of their nearest like register
foreach item $eco_siblings {
    lassign $item name pin like
    set inst [$block findInst $name]
    set sibling [nearest $inst [lmap other $like {expr {$other in $eco_removed ? [continue] : $other}}] $pin]
    rewire [$inst findITerm $pin] [[$sibling findITerm $pin] getNet]
    puts $edits "sibling $name/$pin [$sibling getName]"
    if {$pin eq "CLK"} {
        rewire [$inst findITerm SCE] [[$sibling findITerm SCE] getNet]
    }
}

# Stitch each new register into the chain just ahead of its nearest scan flop of the same clock
# Inserting ahead of a flop leaves every chain's last flop as it was, and the chain count and scan ports
# stay those of the release.
foreach item $eco_siblings {
    lassign $item name pin like
    if {$pin ne "CLK"} {
        continue
    }
    set inst [$block findInst $name]
    set flops [lmap other $like {expr {$other in $eco_removed || [[$block findInst $other] findITerm SCD] eq "NULL" ? [continue] : $other}}]
    set next [nearest $inst $flops]
    set next_scan [$next findITerm SCD]
    set chain_net [$next_scan getNet]
    rewire [$inst findITerm SCD] $chain_net
    rewire $next_scan [patch_net [list pin $name Q]]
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
foreach name $eco_removed {
    set inst [$block findInst $name]
    set chain_in [[$inst findITerm SCD] getNet]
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
    puts "eco: [llength $::locked] release cells locked"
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

# Repair timing on extracted wires with the ECO'd partition's views, rerouting what the repair changes
# Release cells stay locked in place, though repair may size them. The hold margin is kept small, so that
# paths which the release left with a few picoseconds of hold get no new cells. Held nets are not moved onto
# faster layers.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes eco_route
lock_release_cells
repair_routed_timing -setup_margin 0.05 -hold_margin 0.01 -skip_layers -extract_args [list -ext_model_file $rcx_rules] \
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

# Trace the top's own chains and report them as the stitching step does
# The released chains 16 to 20 grow by the registers inserted above; the scan check reads this report.
# Repair has put buffers and inverter pairs on some scan paths, so the trace passes through both.
proc chain_next {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list port $bterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst] $net]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set found [chain_next [$output getNet] $port [expr {$depth + 1}]]
        if {$found ne {}} {
            return $found
        }
    }
    return {}
}

set chain_report [open $build_dir/eco_scan_stitch.log w]
foreach {index clock} {16 clk 17 clk 18 clk 19 clk 20 rng_clk} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set last {}
    for {set step 0} {$step < 10000} {incr step} {
        lassign [chain_next $net "scan_out\[$index\]"] kind item end_net
        if {$kind eq "port"} {
            set net $end_net
            break
        } elseif {$kind eq "flop"} {
            incr count
            set last [$item getName]
            set net [[$item findITerm Q] getNet]
        } else {
            error "eco: chain $index breaks after $count flops at net [$net getName]"
        }
    }
    if {[[$block findBTerm "scan_out\[$index\]"] getNet] ne $net} {
        error "eco: chain $index does not reach scan_out\[$index\]"
    }
    puts $chain_report "scan stitch: chain $index on $clock (rise) holds $count flops, ends at $last"
}
close $chain_report
puts [exec cat $build_dir/eco_scan_stitch.log]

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

# Save the patched database, DEF and netlist
save_stage final
write_verilog $build_dir/final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes eco
report_checks -path_delay max -scene func_slow -group_path_count 5 -format end
report_checks -path_delay min -scene func_fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
