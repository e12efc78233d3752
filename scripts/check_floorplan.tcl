# Floorplan and scan check
# Environment: LEVEL (rfi_band or moraine), DEF, STAGE (floorplan or placed), and PARTITION_LEF at the top.
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set stage $::env(STAGE)
set failures 0

proc pass {text} {
    puts "  pass: $text"
}

proc fail {text} {
    puts "  FAIL: $text"
    incr ::failures
}

# Read the kit's views and the layout
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $pdk/sg13g2_sram/lef/$master.lef
    }
}
if {$level eq "moraine"} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)
puts "checking $level at $stage: $::env(DEF)"
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort [dict keys $found]] {dict get $found $name}
}

# Check the partition's starting utilization at the floorplan
# As the specification defines it: the design's cells, scan flops included, and macros over the core, before
# placement adds buffers. The spare cell groups (instances spare_*), which the floorplan adds for later ECOs,
# are not design cells; their share is reported beside the figure and not judged.
if {$level eq "rfi_band" && $stage eq "floorplan"} {
    set area 0.0
    set spare_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match "spare_*" [$inst getName]]} {
            set spare_area [expr {$spare_area + $cell_area}]
            incr spares
        } else {
            set area [expr {$area + $cell_area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    set text [format "starting utilization %.1f%% at the floorplan without spare cells" [expr {100 * $utilization}]]
    if {abs($utilization - 0.52) > 0.02} {
        fail "$text, target 52% within 2 points"
    } else {
        pass "$text, target 52% within 2 points"
    }
    puts [format "  info: %.1f%% with the %d spare cells (%.0f um2), not judged" \
        [expr {100 * ($area + $spare_area) / $core_area}] $spares $spare_area]
}

# Check a keep-out around every macro
set blockages [$block getBlockages]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set kept 0
    foreach blockage $blockages {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] - 5 * $dbu && [$keep yMin] <= [$box yMin] - 5 * $dbu
                && [$keep xMax] >= [$box xMax] + 5 * $dbu && [$keep yMax] >= [$box yMax] + 5 * $dbu} {
            set kept 1
        }
    }
    if {$kept} {
        pass "keep-out of 5 um or more around [$inst getName]"
    } else {
        fail "no keep-out of 5 um around [$inst getName]"
    }
}

# Check a macro's orientation and side
proc check_macro {inst orient where} {
    set box [$inst getBBox]
    set name "[$inst getName] ([[$inst getMaster] getName])"
    if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], must be $orient"
        return
    }
    set middle_x [expr {([$::die xMin] + [$::die xMax]) / 2}]
    set middle_y [expr {([$::die yMin] + [$::die yMax]) / 2}]
    set placed [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
    if {[string match *west* $where] || [string match *east* $where]} {
        append placed [expr {([$box xMin] + [$box xMax]) / 2 > $middle_x ? "east" : "west"}]
    }
    if {$placed ne $where} {
        fail "$name lies $placed, must lie $where"
        return
    }
    pass "$name is $orient and lies $where"
}

# Check the pins of an interface on one edge
proc check_pins {patterns edge} {
    set count 0
    set wrong {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set box [$bterm getBBox]
        set on [expr {$edge eq "south" ? [$box yMin] == [$::die yMin] :
                      $edge eq "north" ? [$box yMax] == [$::die yMax] :
                      $edge eq "west" ? [$box xMin] == [$::die xMin] : [$box xMax] == [$::die xMax]}]
        if {!$on} {
            lappend wrong $name
        }
    }
    if {$count == 0} {
        fail "no pins match $patterns"
    } elseif {[llength $wrong]} {
        fail "[llength $wrong] pins of $patterns off the $edge edge, such as [lindex $wrong 0]"
    } else {
        pass "$count pins of $patterns on the $edge edge"
    }
}

# Check the partition's floorplan
if {$level eq "rfi_band"} {
    set accumulators [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
    set tiles [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
    if {[llength $accumulators] != 2 || [llength $tiles] != 2} {
        fail "expected two accumulator and two tile macros"
    }
    foreach inst $accumulators {
        check_macro $inst R0 north
    }
    foreach inst $tiles {
        check_macro $inst MX south
    }
    check_pins {*} south

    # Check that the port region lies east of the tile macros
    set port_west [$die xMax]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            set port_west [expr {min($port_west, [[$bterm getBBox] xMin])}]
        }
    }
    set tile_east 0
    foreach inst $tiles {
        set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}]
    }
    if {$port_west > $tile_east} {
        pass [format "port region starts at %.1f um, east of the tile macros" [um $port_west]]
    } else {
        fail [format "port region starts at %.1f um, over the tile macros" [um $port_west]]
    }

    # Check TopMetal1 cover of each rail
    # Only straps that run at least nine tenths of the height count.
    foreach net_name {VDD VSS} {
        set spans {}
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] >= 0.9 * [$die dy]} {
                        lappend spans [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        set covered 0
        set reach [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $reach)}]
            if {$high > $low} {
                incr covered [expr {$high - $low}]
                set reach $high
            }
        }
        set cover [expr {double($covered) / [$die dx]}]
        set text [format "TopMetal1 covers %.1f%% of the width on %s" [expr {100 * $cover}] $net_name]
        if {$cover >= 0.20} {
            pass $text
        } else {
            fail "$text, under 20%"
        }
    }
}

# Check the top's floorplan
if {$level eq "moraine"} {
    set quadrants {0 {R0 northwest} 1 {MX southwest} 2 {MY northeast} 3 {R180 southeast}}
    set partitions [macros_of rfi_band]
    if {[llength $partitions] != 4} {
        fail "expected four partitions"
    }
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> band
        check_macro $inst {*}[dict get $quadrants $band]
    }
    set memories [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
    if {[llength $memories] != 2} {
        fail "expected two top SRAMs"
    } else {
        set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $memories]
        lassign $ordered lower upper
        if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
            pass "top SRAMs are stacked with their pins facing each other"
        } else {
            fail "top SRAMs are [$lower getOrient] below and [$upper getOrient] above, must be MX and R0"
        }
        if {[[$lower getBBox] xMin] > [$die xCenter]} {
            pass "top SRAMs lie at the spine's east end"
        } else {
            fail "top SRAMs are not at the spine's east end"
        }
    }

    # Check the channel between partitions
    set west_edge 0
    set east_edge [$die xMax]
    foreach inst $partitions {
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < [$die xCenter]} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }
    set gap [um [expr {$east_edge - $west_edge}]]
    if {$gap <= 40.0} {
        pass [format "channel between partitions is %.2f um" $gap]
    } else {
        fail [format "channel between partitions is %.2f um, over 40" $gap]
    }
    check_pins {smp* pblank*} west
    check_pins {res_*} east
    check_pins {clk rst_n rng_* tck trst_n tms tdi tdo scan_* test_mode} south
}

# Check the routing layers that the flow sets
set script [open $root_dir/flow/$level/floorplan.tcl]
set text [read $script]
close $script
set top_layer [expr {$level eq "rfi_band" ? "Metal5" : "TopMetal1"}]
if {[regexp {set_routing_layers -signal (\S+)-(\S+)} $text -> lowest highest]} {
    if {$highest eq $top_layer && [regexp {^Metal[1-5]$} $lowest]} {
        pass "signals route on $lowest to $highest"
    } else {
        fail "signals route on $lowest to $highest, must stay within Metal1 to $top_layer"
    }
} else {
    fail "the floorplan script sets no signal routing layers"
}

# Find the next flop's SCD, or the scan output, behind a net and the buffers and inverters that repair put on it
# Returns the flop (empty once the output is reached), the net that reaches it and whether the way inverts.
proc scan_next {net output} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list [$iterm getInst] $net $inverted]
            }
        }
        if {[$output getNet] eq $net} {
            return [list "" $net $inverted]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {_(buf|dlygate|inv)_} $master]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend queue [list [$pin getNet] [expr {$inverted ^ [string match *_inv_* $master]}]]
                }
            }
        }
    }
    return [list "" NULL 0]
}

# Check the scan chains
# Each chain runs from scan_in through SCD and Q of its flops to scan_out.
if {$stage eq "placed"} {
    source $root_dir/flow/scan.tcl
    set chains [expr {$level eq "rfi_band" ? {0 1 2 3} : {16 17 18 19 20}}]
    set chained 0
    foreach index $chains {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            fail "chain $index has no scan ports"
            continue
        }
        set net [$input getNet]
        set flops {}
        set inversions 0
        while {[llength $flops] <= 5000} {
            lassign [scan_next $net $output] next net inverted
            incr inversions $inverted
            if {$next eq ""} {
                break
            }
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            fail "chain $index does not reach scan_out\[$index\] after [llength $flops] flops"
            continue
        }
        set clocks [lsort -unique [lmap flop $flops {scan_clock_of $flop}]]
        if {[llength $flops] > 1200} {
            fail "chain $index holds [llength $flops] flops, over 1,200"
        } elseif {[llength $clocks] != 1} {
            fail "chain $index mixes clocks: $clocks"
        } elseif {[scan_is_first_stage [lindex $flops end]]} {
            fail "chain $index ends on a synchronizer's first stage"
        } else {
            pass "chain $index holds [llength $flops] flops on [join [lindex $clocks 0] { }], $inversions links inverted"
        }
        incr chained [llength $flops]
    }
    set scan_flops [llength [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]]
    if {$chained == $scan_flops} {
        pass "every one of $scan_flops scan flops is on a chain"
    } else {
        fail "$chained of $scan_flops scan flops are on chains"
    }
}

# Report the verdict
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
