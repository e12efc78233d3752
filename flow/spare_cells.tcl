# Spare cell groups
# The level sets spare_reach, the longest straight distance in um from any row to a group.

# Group contents in row order, over two rows
# The flop is the scan twin that the flow uses, so that the chains take it like any other scan flop. Two
# rows keep a group narrower than the 40 um channels between macros.
set spare_members {
    {
        tie_low_a  sg13g2_tielo
        inv        sg13g2_inv_2
        buf        sg13g2_buf_2
        nand2      sg13g2_nand2_1
        nor2       sg13g2_nor2_1
        tie_low_b  sg13g2_tielo
        a21oi      sg13g2_a21oi_1
        o21ai      sg13g2_o21ai_1
        xor2       sg13g2_xor2_1
        mux2       sg13g2_mux2_1
    }
    {
        tie_high   sg13g2_tiehi
        flop       sg13g2_sdfrbp_1
    }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reach [expr {round($spare_reach * $dbu)}]
set group_width 0
set group_cells 0
foreach members $spare_members {
    set width 0
    foreach {role master_name} $members {
        incr width [[$db findMaster $master_name] getWidth]
        incr group_cells
    }
    set group_width [expr {max($group_width, $width)}]
}

# Collect the rows, the pairs of rows that a group can take, and what already occupies them
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set row_pairs {}
foreach lower $spare_rows {
    lassign $lower lower_row x0 y0 x1 y1 site
    foreach upper $spare_rows {
        lassign $upper upper_row u0 v0 u1 v1
        if {$v0 == $y1 && $u0 < $x1 && $x0 < $u1} {
            set left [expr {max($x0, $u0)}]
            set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
            lappend row_pairs [list [list $lower_row $upper_row] $left $y0 [expr {min($x1, $u1)}] $v1 $site]
        }
    }
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lappend taken [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tell whether a span of a row is free
proc spare_span_free {x0 y0 x1 y1} {
    foreach {a0 b0 a1 b1} $::taken {
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

# Find the free span of a row pair nearest to a point
# Returns the pair, the span's left edge and its Manhattan distance from the point, or an empty list.
proc spare_nearest_span {px py width} {
    set best {}
    set best_distance inf
    foreach entry $::row_pairs {
        lassign $entry row x0 y0 x1 y1 site
        set dy [expr {abs(($y0 + $y1) / 2 - $py)}]
        if {$dy >= $best_distance || $x1 - $x0 < $width} {
            continue
        }
        set left [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + (($left - $x0) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach x [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$distance < $best_distance && [spare_span_free $x $y0 [expr {$x + $width}] $y1]} {
                    set best [list $row $x $distance]
                    set best_distance $distance
                }
            }
            if {$dy + $step * $site >= $best_distance} {
                break
            }
        }
    }
    return $best
}

# Sample the rows every 5 um
set samples {}
set sample_step [expr {5 * $dbu}]
foreach entry $spare_rows {
    lassign $entry row x0 y0 x1 y1
    set py [expr {($y0 + $y1) / 2}]
    for {set px $x0} {$px <= $x1} {incr px $sample_step} {
        lappend samples [list $px $py]
    }
    lappend samples [list $x1 $py]
}
set samples [lsort -integer -index 0 [lsort -integer -index 1 $samples]]
set covered [lrepeat [llength $samples] 0]

# Mark the samples that a new group reaches
proc spare_cover {cx cy} {
    set index 0
    foreach sample $::samples {
        if {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy) <= $::reach} {
            lset ::covered $index 1
        }
        incr index
    }
}

# Place groups on a square lattice
# A pitch of the reach times the square root of two leaves every point of a lattice cell within one reach
# of a corner. Lattice points that fall far from a free span are left to the next step.
set groups {}
set pitch [expr {round(sqrt(2.0) * $reach)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set span [spare_nearest_span $x $y $group_width]
        if {![llength $span] || [lindex $span 2] > $reach / 4} {
            continue
        }
        lassign $span pair left
        set bottom [[[lindex $pair 0] getBBox] yMin]
        set top [[[lindex $pair 1] getBBox] yMax]
        set cx [expr {$left + $group_width / 2}]
        set cy [expr {($bottom + $top) / 2}]
        lappend groups [list $cx $cy $pair $left]
        lappend taken $left $bottom [expr {$left + $group_width}] $top
        spare_cover $cx $cy
    }
}

# Add groups where the lattice fell on macros
# Each sample still unreached gets a group at the free span nearest to it.
for {set index 0} {$index < [llength $samples]} {incr index} {
    if {[lindex $covered $index]} {
        continue
    }
    lassign [lindex $samples $index] sx sy
    set span [spare_nearest_span $sx $sy $group_width]
    if {![llength $span]} {
        error "spare cells: no free span near ([expr {double($sx) / $dbu}], [expr {double($sy) / $dbu}])"
    }
    lassign $span pair left
    set bottom [[[lindex $pair 0] getBBox] yMin]
    set top [[[lindex $pair 1] getBBox] yMax]
    set cx [expr {$left + $group_width / 2}]
    set cy [expr {($bottom + $top) / 2}]
    lappend groups [list $cx $cy $pair $left]
    lappend taken $left $bottom [expr {$left + $group_width}] $top
    spare_cover $cx $cy
    lset covered $index 1
}

# Build and place the groups
# Every input is tied, at most eight to a tie cell, and every output is left open. Combinational spares and
# tie cells are kept from repair; the flop is not, because the tree builder skips a kept register. A tie
# net is named after its level and not after its tie cell, because a netlist cannot give a wire and a cell
# the same name.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count {}
set index 0
foreach group $groups {
    lassign $group cx cy pair left
    set nets {}
    set loads {tie_low_a 1 tie_low_b 0 tie_high 1}
    foreach {tie net_name} {tie_low_a low_a tie_low_b low_b tie_high high} {
        dict set nets $tie [odb::dbNet_create $block spare_${index}_$net_name]
    }
    foreach row $pair members $spare_members {
        set x $left
        set y [[$row getBBox] yMin]
        foreach {role master_name} $members {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${index}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            dict incr spare_count $master_name
            if {[string match tie_* $role]} {
                [$inst findITerm [expr {$role eq "tie_high" ? "L_HI" : "L_LO"}]] connect [dict get $nets $role]
                $inst setDoNotTouch 1
            } elseif {$role eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm D] connect [dict get $nets tie_low_a]
                [$inst findITerm RESET_B] connect [dict get $nets tie_high]
            } else {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    foreach tie {tie_low_a tie_low_b tie_high} {
                        if {[dict get $loads $tie] < 8} {
                            $iterm connect [dict get $nets $tie]
                            dict incr loads $tie
                            break
                        }
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    incr index
}
global_connect

# Measure the reach achieved over the row samples
# The fourth-nearest group tells how far a fix that takes four groups must reach.
set centres [lmap group $groups {lrange $group 0 1}]
set worst 0
set worst_fourth 0
foreach sample $samples {
    lassign $sample px py
    set distances [lsort -integer [lmap centre $centres {expr {round(hypot([lindex $centre 0] - $px, [lindex $centre 1] - $py))}}]]
    set worst [expr {max($worst, [lindex $distances 0])}]
    set worst_fourth [expr {max($worst_fourth, [lindex $distances 3])}]
}
set cells [expr {[llength $groups] * $group_cells}]
puts [format "spare cells: %d groups of %d cells, %d cells in all" [llength $groups] $group_cells $cells]
dict for {master_name count} $spare_count {
    puts "spare cells: $count $master_name"
}
puts [format "spare cells: every row within %.1f um of a group and %.1f um of four" \
    [expr {double($worst) / $dbu}] [expr {double($worst_fourth) / $dbu}]]
if {$worst > $reach} {
    error [format "spare cells: a row lies %.1f um from the nearest group, over %.1f um" [expr {double($worst) / $dbu}] $spare_reach]
}

# Sum the spares' area and write their row of the size table
# The row stands beside the units of synthesis and is not part of any unit's count.
set spare_area 0.0
set liberty_area 0.0
dict for {master_name count} $spare_count {
    set master [$db findMaster $master_name]
    set spare_area [expr {$spare_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set liberty_area [expr {$liberty_area + $count * [get_property [get_lib_cells $master_name] area]}]
}
set buffers [expr {[dict exists $spare_count sg13g2_buf_2] ? [dict get $spare_count sg13g2_buf_2] : 0}]
set table [open $build_dir/spare_cells.csv w]
puts $table "level,unit,module,cells,buffers,flops,macros,cell_area_um2,share_percent"
puts $table [format "%s,spare_*,spare cells,%d,%d,%d,0,%.0f," [$block getName] $cells $buffers [llength $groups] $liberty_area]
close $table
