# Clock gate copies at the leaves

# Split a list of {iterm x y} by location until each part fits a leaf cluster
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

# Give every clock gate one copy for each leaf cluster of its registers
# A gate that drives a whole bank sits high in the tree with a subtree of its own below it. In the
# partition the tree was then 21 to 24 cells deep against 15 to 17, and the timer spread the registers'
# arrivals over 528 ps against 324 ps in release 2.0. A copy at each cluster takes the place of a buffer
# near its registers, so gated and free registers stay balanced. The copies share the gate's clock, enable
# and test enable.
proc clone_clock_gates {master_name size span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDefUnits]
    set gates 0
    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set output [$inst findITerm GCLK]
        set gated_net [$output getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                set location [$iterm getAvgXY]
                lappend sinks [list $iterm [expr {[lindex $location 1] / double($dbu)}] \
                    [expr {[lindex $location 2] / double($dbu)}]]
            }
        }
        if {[llength $sinks] == 0} {
            error "clone_clock_gates: [$inst getName] drives no register"
        }
        incr gates
        set clusters [split_sinks $sinks $size $span]
        set index 0
        foreach cluster $clusters {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $cluster {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set x [expr {int($sum_x / [llength $cluster] * $dbu)}]
            set y [expr {int($sum_y / [llength $cluster] * $dbu)}]
            if {$index == 0} {
                set copy $inst
            } else {
                set name "[$inst getName]_copy_$index"
                set copy [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_clk"]
                $net setSigType CLOCK
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $net
                foreach sink $cluster {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "clone_clock_gates: $gates gates, $copies copies added, at most $size registers a gate"
}
