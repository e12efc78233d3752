# Top power grid

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw TopMetal2 over the die and rails in the spine
# TopMetal2 carries power only and its outermost straps take the supply taps, so they run to the die edge.
# The pitch, near 120 um, is stretched so that the outermost VSS strap lies as close to the south edge of
# the core as the outermost VDD strap lies to its north edge.
set core_height [expr {double([[[ord::get_db_block] getCoreArea] dy]) / [[ord::get_db_block] getDefUnits]}]
set edge_offset 12.0
set pairs [expr {round(($core_height - 2 * $edge_offset) / 120.0 + 0.5)}]
set top_pitch [expr {round(($core_height - 2 * $edge_offset) / ($pairs - 0.5) * 100) / 100.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch $top_pitch -offset $edge_offset -extend_to_boundary

# Continue the partitions' TopMetal1 straps across the spine
# Partitions above and below the spine share their strap columns, so straps drawn at the northern
# partitions' full-height pin columns join both ends and carry the north-south current through the middle
# of the die. The grid stops short of the partitions, so each column is closed to their edges by hand below.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [find_macros rfi_band] {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getCoreArea] yCenter]} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set spine_columns {}
foreach inst [find_macros rfi_band] {
    if {[[$inst getBBox] yMin] < [[$block getCoreArea] yCenter]} {
        continue
    }
    set columns {}
    foreach net_name {VDD VSS} {
        foreach shape [[$inst findITerm $net_name] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "TopMetal1" || [$box dy] < 0.9 * [[$inst getBBox] dy]} {
                continue
            }
            dict set columns [$box xMin] [list $net_name [$box xMax]]
        }
    }
    set first [lindex [lsort -integer [dict keys $columns]] 0]
    set pairs [expr {[dict size $columns] / 2}]
    set starts [expr {[lindex [dict get $columns $first] 0] eq "VDD" ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid core -layer TopMetal1 -width 18.0 -pitch 80.0 \
        -offset [expr {double($first) / $dbu + 9.0 - $core_left}] -number_of_straps $pairs -starts_with $starts
    set spine_columns [dict merge $spine_columns $columns]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Draw Metal5 straps over the spine's logic
# As in the partition, they sit in a grid of their own, each midway between two rails, so that their
# TopVia1 cuts keep 0.42 um from the rails' via stacks.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 37.8 -offset 13.23
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.16 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 pin straps at every TopMetal2 crossing
define_pdn_grid -name partitions -macro -cells {rfi_band} -halo 0.0 -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Build the grid and close the spine columns to the partition edges
pdngen
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
dict for {left column} $spine_columns {
    lassign $column net_name right
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $top_metal $left $spine_bottom $right $spine_top STRIPE
}

# Check every supply pin
check_power_grid -net VDD
check_power_grid -net VSS

# List the supply taps on the outermost TopMetal2 straps
# Three taps per rail on the north edge at 1/6, 1/2 and 5/6 of the die width, two on the south edge at 1/4
# and 3/4, for the power analysis to take as sources.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set width [expr {double([$die dx]) / $dbu}]
set channel [open $build_dir/taps.txt w]
foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set centres [lsort -real -unique $centres]
    foreach share {1/6 1/2 5/6} {
        puts $channel [format "%s TopMetal2 %.2f %.2f" $net_name [expr "$width * $share.0"] [lindex $centres end]]
    }
    foreach share {1/4 3/4} {
        puts $channel [format "%s TopMetal2 %.2f %.2f" $net_name [expr "$width * $share.0"] [lindex $centres 0]]
    }
}
close $channel
puts "taps: $build_dir/taps.txt"
