# Scan insertion on the database

# Trace a flop's clock pin back to its port and edge
# Buffers pass the edge, inverters turn it, and clock gates pass it from their CLK pin.
proc scan_clock_of {inst} {
    set edge rise
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[$source findITerm CLK] ne "NULL"} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[$source findITerm A] ne "NULL"} {
            if {[string match *inv* $master]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            set net [[$source findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Tell a synchronizer's first stage by its wrapper register name
proc scan_is_first_stage {inst} {
    regexp {(^|\.)stage1([^0-9A-Za-z_]|$)} [$inst getName]
}

# Swap plain flops of the given clock ports for their scan twins
# The database cannot change a master with other pins in place, so each flop is rebuilt under its own
# name with the same connections; SCE goes to scan_en and SCD stays open until stitching.
proc swap_scan_flops {twins clock_ports} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set clock [scan_clock_of $inst]
        if {[lindex $clock 0] ni $clock_ports} {
            incr skipped
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
        dict for {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, $skipped left on clocks outside the chains"
    return $swapped
}

# Give a pin's net, making one if it has none
proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Free a scan output from the constant that drives it before stitching
proc scan_free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set upstream {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend upstream [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach other $upstream {
            if {[llength [$other getITerms]] == 1 && [llength [$other getBTerms]] == 0} {
                set tie [[lindex [$other getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $other
            }
        }
    }
    odb::dbNet_destroy $net
}

# Stitch chains by location
# Plan rows are {port edge chains first_index}. Each clock's flops are cut into vertical bands, one a chain,
# and each band is walked in rows of 40 um that alternate direction.
proc stitch_scan_chains {plan max_length} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set row_span [expr {40 * $dbu}]
    set groups {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        dict lappend groups [scan_clock_of $inst] $inst
    }
    set report {}
    foreach row $plan {
        lassign $row port edge chains first_index
        set key [list $port $edge]
        if {![dict exists $groups $key]} {
            error "scan stitch: no scan flops on $port ($edge)"
        }
        set flops [dict get $groups $key]
        dict unset groups $key
        set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
        set count [llength $by_x]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set band [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
            set ordered {}
            foreach item $band {
                lassign $item inst x y
                set lane [expr {$y / $row_span}]
                lappend ordered [list $inst [expr {$lane % 2 ? -$x : $x}] $lane]
            }
            set ordered [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] {lindex $item 0}]
            if {[llength $ordered] > $max_length} {
                error "scan stitch: chain [expr {$first_index + $chain}] holds [llength $ordered] flops, over $max_length"
            }

            # Keep a synchronizer's first stage off the chain's end
            set last [lindex $ordered end]
            if {[scan_is_first_stage $last]} {
                set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
            }

            # Wire scan_in through the flops to scan_out
            set index [expr {$first_index + $chain}]
            set input [$block findBTerm "scan_in\[$index\]"]
            set net [$input getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in_$index"]
                $input connect $net
            }
            foreach inst $ordered {
                [$inst findITerm SCD] connect $net
                set net [scan_net_of [$inst findITerm Q] "scan_chain_${index}_[llength $report]"]
                lappend report $index
            }
            set output [$block findBTerm "scan_out\[$index\]"]
            scan_free_output $output
            $output connect $net
            puts "scan stitch: chain $index on $port ($edge) holds [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
        }
    }
    dict for {key flops} $groups {
        error "scan stitch: [llength $flops] scan flops on $key have no chain"
    }
}
