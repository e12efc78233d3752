# Nearest free spare cells

# List the free spares of a master nearest to a point, nearest first
# A combinational spare is free while its output has no net; a spare flop while its D is still on its tie.
# Words: master (such as sg13g2_nand2_1), x and y in um, and how many to list. Each entry gives the
# instance name, its distance in um and its location in um.
proc spare_nearest {master_name x y {count 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
            set free [expr {[$data getNet] ne "NULL" && [string match spare_*_low_a [[$data getNet] getName]]}]
        } else {
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set free 0
                }
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set cy [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        lappend found [list [$inst getName] [format %.2f [expr {hypot($cx - $x, $cy - $y)}]] [format %.2f $cx] [format %.2f $cy]]
    }
    return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}
