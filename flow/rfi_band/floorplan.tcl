# Partition floorplan
source [file join [file dirname [info script]] .. common.tcl]

# Read the netlist
read_verilog $build_dir/synth/rfi_band.v
link_design rfi_band
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell area with scan flops in place of plain ones
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twin_of $name]} {
        set master [[ord::get_db] findMaster [dict get $twin_of $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the macros by master
set accumulators [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set tiles [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $accumulators] != 2 || [llength $tiles] != 2} {
    error "floorplan: expected two accumulator and two tile macros, found [llength $accumulators] and [llength $tiles]"
}
set accumulator_master [[lindex $accumulators 0] getMaster]
set tile_master [[lindex $tiles 0] getMaster]
set accumulator_width [expr {double([$accumulator_master getWidth]) / $dbu}]
set accumulator_height [expr {double([$accumulator_master getHeight]) / $dbu}]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Take the die from release 1.0's outline
# The outline is the specification's goal and the top is built around it, so it is held as that release
# left it and not sized again from cell area. The core is the die less a margin of four sites and a row.
lassign [read_outline $flow_dir/rfi_band/outline.txt] die outline_pins
set die_width [expr {([lindex $die 2] - [lindex $die 0]) / 1000.0}]
set die_height [expr {([lindex $die 3] - [lindex $die 1]) / 1000.0}]
set halo 10.0
set channel 40.0
set site_width 0.48
set row_height 3.78
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set least_width [expr {2 * $accumulator_width + 2 * $halo + $channel}]
set least_height [expr {$accumulator_height + $tile_height + 4 * $halo + 20 * $row_height}]
if {$core_width < $least_width || $core_height < $least_height} {
    error [format "floorplan: core %.2f x %.2f um cannot hold the macros, which need %.2f x %.2f um" \
        $core_width $core_height $least_width $least_height]
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%% without spare cells" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Make the die and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make the tracks
# Metal1 to Metal5 follow the cells' grid, which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place the accumulators along the north edge, pins facing south
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
place_macro -macro_name [[lindex $accumulators 0] getName] \
    -location [list $core_left [expr {$core_top - $accumulator_height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $accumulators 1] getName] \
    -location [list [expr {$core_right - $accumulator_width}] [expr {$core_top - $accumulator_height}]] -orientation R0 -exact

# Place the tile macros along the south edge west of the ports, flipped so that pins face north
place_macro -macro_name [[lindex $tiles 0] getName] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $tiles 1] getName] \
    -location [list [expr {$core_left + $tile_width + 2 * $halo + $channel}] $core_bottom] -orientation MX -exact

# Fix the macros and keep cells out of their halos
foreach inst [concat $accumulators $tiles] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the ports as release 1.0 placed them
# The ports sit by interface at the east end of the south edge, samples and pulse blank easternmost, where
# the top places them at the middle of the die.
place_outline_pins $outline_pins

# Build the power grid
source $flow_dir/rfi_band/pdn.tcl

# Add the spare cell groups
set spare_reach 100.0
source $flow_dir/spare_cells.tcl
puts [format "floorplan: starting utilization %.1f%% with %.0f um2 of spare cells" \
    [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}] $spare_area]

save_stage 2_floorplan
