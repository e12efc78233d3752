# Flow checks at global placement

# Fail on endpoints that no constraint reaches
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set text [read [set channel [open $report]]]
    close $channel
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
        error "check: $count unconstrained endpoints, listed in $report"
    }
    puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the core, off the grid or on another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "check: macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "check: macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                    && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "check: macro $name overlaps [$other getName]"
            }
        }
    }
    puts "check: [llength $macros] macros placed legally"
}

# Fail on a supply pin off its net
# The grid itself is checked when it is built and again once cells sit on the rails.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    puts "check: every supply pin is on a supply net"
}
