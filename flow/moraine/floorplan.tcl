# Top floorplan
source [file join [file dirname [info script]] .. common.tcl]

# Read the netlist
read_verilog $build_dir/synth/moraine.v
link_design moraine
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the partitions and the top's SRAMs by master
set partitions [find_macros rfi_band]
set memories [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $partitions] != 4 || [llength $memories] != 2} {
    error "floorplan: expected four partitions and two SRAMs, found [llength $partitions] and [llength $memories]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]

# Sum the top's own cell area with scan flops in place of plain ones
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $twin_of [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twin_of [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the least die around a horizontal spine
# Margins are whole sites and rows just over 20 um, and the channel whole sites just under 40 um.
# The spine must hold the SRAM stack with a pin channel between the two macros, and at least the top's
# cells and SRAMs at the partitions' starting utilization.
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil(20.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(20.0 / $row_height) * $row_height}]
set channel [expr {floor(40.0 / $site_width) * $site_width}]
set halo 10.0
set pin_channel 120.0
set least_width [expr {2 * $margin_x + 2 * $partition_width + $channel}]
set stack_height [expr {2 * $memory_height + 4 * $halo + $pin_channel}]
set area_height [expr {($cell_area + 2 * $memory_width * $memory_height) / 0.52 / ($least_width - 2 * $margin_x)}]

# Take the die from release 1.0's outline
# The outline is the specification's goal, so it is held as that release left it and not sized again from
# cell area. The spine is what the partitions leave of it.
lassign [read_outline $flow_dir/moraine/outline.txt] die outline_pins
set die_width [expr {([lindex $die 2] - [lindex $die 0]) / 1000.0}]
set die_height [expr {([lindex $die 3] - [lindex $die 1]) / 1000.0}]
set spine_width [expr {$die_width - 2 * $margin_x}]
set spine_height [expr {$die_height - 2 * $margin_y - 2 * $partition_height}]
if {abs($die_width - $least_width) > 0.001 || $spine_height < max($stack_height, $area_height)} {
    error [format "floorplan: die %.2f x %.2f um does not fit the partitions and a spine of %.2f um" \
        $die_width $die_height [expr {max($stack_height, $area_height)}]]
}
set spine_area [expr {$spine_width * $spine_height}]
set memory_area [expr {2 * $memory_width * $memory_height}]
puts [format "floorplan: top cells %.0f um2, spine %.2f x %.2f um (%.2f um at 52%%), die %.2f x %.2f um" \
    $cell_area $spine_width $spine_height $area_height $die_width $die_height]
puts [format "floorplan: starting utilization of the spine %.1f%% without spare cells" \
    [expr {100 * ($cell_area + $memory_area) / $spine_area}]]

# Make the die and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Make the tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Place the partitions two by two around the spine, port edges facing it
# Each partition's port region sits at the east end of its own south edge, so the four orientations
# bring all port regions to the middle of the spine.
set west_x $margin_x
set east_x [expr {$margin_x + $partition_width + $channel}]
set south_y $margin_y
set north_y [expr {$margin_y + $partition_height + $spine_height}]
set quadrants {
    0 {west north R0}
    1 {west south MX}
    2 {east north MY}
    3 {east south R180}
}
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> band
    lassign [dict get $quadrants $band] side level orient
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$level eq "north" ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Stack the SRAMs at the spine's east end, pins facing each other
set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set memory_x [expr {$die_width - $margin_x - $halo - $memory_width}]
place_macro -macro_name [[lindex $memories 0] getName] \
    -location [list $memory_x [expr {$spine_bottom + $halo}]] -orientation MX -exact
place_macro -macro_name [[lindex $memories 1] getName] \
    -location [list $memory_x [expr {$spine_top - $halo - $memory_height}]] -orientation R0 -exact

# Fix the blocks and keep cells out of their halos
foreach inst [concat $partitions $memories] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channel between partitions plain
# Its row stubs would be 20 um wide with no strap above them, so the channel carries only wires.
set channel_left [expr {round(($margin_x + $partition_width) * $dbu)}]
set channel_right [expr {round(($margin_x + $partition_width + $channel) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_left - $halo * $dbu && [$box xMax] <= $channel_right + $halo * $dbu} {
        odb::dbRow_destroy $row
    }
}

# Place the pins as release 1.0 placed them
# Sample and blank pins enter the spine from the west, results leave it east, and the ring, test, scan,
# clock and reset pins enter from the south through the channel between the southern partitions.
place_outline_pins $outline_pins

# Build the power grid
source $flow_dir/moraine/pdn.tcl

# Add the spare cell groups
set spare_reach 150.0
source $flow_dir/spare_cells.tcl
puts [format "floorplan: starting utilization of the spine %.1f%% with %.0f um2 of spare cells" \
    [expr {100 * ($cell_area + $memory_area + $spare_area) / $spine_area}] $spare_area]

save_stage 2_floorplan
