# Synthesis by unit
# Words: top, output table, SDC, sign-off netlist, then the RTL files in compile order.
set top [lindex $argv 0]
set out_file [lindex $argv 1]
set sdc_file [lindex $argv 2]
set flat_netlist [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
set threads 2
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read slow cells and macros
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the technology
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef

# Use the settings of the sign-off synthesis
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module, optimised across its borders
# The logic is built as in the flat run and its cells are only grouped by module afterwards, so the units
# differ from the sign-off netlist by the buffers at the kept borders and not by their logic.
set_keep_hierarchy -all -across

# Read the design
if {$top eq "moraine"} {
    read_rtl -top $top -blackbox rfi_band {*}$rtl_files
    set_reset_inputs {rst_n rng_rst_n trst_n}
} else {
    read_rtl -top $top {*}$rtl_files
    set_reset_inputs {rst_n}
}
link_design $top

# List the units and their modules
# A unit is an instance under the top, or one level further down where SPLIT_UNITS names its parent.
set split_units {}
if {[info exists ::env(SPLIT_UNITS)]} {
    set split_units $::env(SPLIT_UNITS)
}
set units {}
foreach instance [get_cells *] {
    if {![get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    lappend units $name
    set module($name) [get_property $instance ref_name]
    if {$name ni $split_units} {
        continue
    }
    foreach child [get_cells $name/*] {
        if {[get_property $child is_hierarchical]} {
            lappend units [get_full_name $child]
            set module([get_full_name $child]) [get_property $child ref_name]
        }
    }
}
lappend units $top
set module($top) $top
puts "units: [llength $units] units in $top"

# Constrain in the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Build
puts "units: synthesizing $top with its modules kept"
synthesize

# Count cells, buffers, flops and macros by unit
# all_registers also finds the macros, which are counted apart.
foreach unit $units {
    foreach column {cells buffers flops macros} {
        set count($unit,$column) 0
    }
    set count($unit,area) 0.0
}
set register_names [dict create]
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}
set unit_registers [dict create]
set register_refs [dict create]
set macro_refs [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]

    # Skip the partitions, which count at their own level
    if {$ref eq "rfi_band"} {
        continue
    }

    # Find the unit
    set path [split $name /]
    set unit $top
    if {[llength $path] > 1} {
        set unit [lindex $path 0]
        if {$unit in $split_units && [llength $path] > 2} {
            set unit [join [lrange $path 0 1] /]
        }
    }
    if {![info exists count($unit,cells)]} {
        error "synth_units: cell $name lies in no unit"
    }

    # Add the cell
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
        dict set macro_refs $ref 1
        continue
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr count($unit,buffers)
    }
    if {[dict exists $register_names $name]} {
        incr count($unit,flops)
        dict set register_refs $ref 1
        dict set unit_registers [string map {/ .} $name] 1
    }
}

# Count the sign-off netlist
puts "units: counting $flat_netlist"
set flat_cells 0
set flat_buffers 0
set flat_flops 0
set flat_macros 0
set flat_area 0.0
set flat_registers [dict create]
set netlist [open $flat_netlist r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s+\($} $line -> ref name]} {
        continue
    }
    if {[dict exists $macro_refs $ref]} {
        incr flat_macros
        continue
    }
    set lib_cell [get_lib_cells -quiet $ref]
    if {[llength $lib_cell] == 0} {
        continue
    }
    if {![info exists ref_area($ref)]} {
        set ref_area($ref) [get_property [lindex $lib_cell 0] area]
        set ref_buffer($ref) [get_property [lindex $lib_cell 0] is_buffer]
    }
    incr flat_cells
    set flat_area [expr {$flat_area + $ref_area($ref)}]
    if {$ref_buffer($ref)} {
        incr flat_buffers
    }
    if {[dict exists $register_refs $ref]} {
        incr flat_flops
        dict set flat_registers $name 1
    }
}
close $netlist

# Compare the registers of both netlists
# The sign-off netlist is flat, so its register names are all that still tie it to the units.
set missing 0
foreach name [dict keys $flat_registers] {
    if {![dict exists $unit_registers $name]} {
        incr missing
    }
}
set extra [expr {[dict size $unit_registers] - [dict size $flat_registers] + $missing}]
puts "units: $flat_flops flops in the sign-off netlist, [dict size $unit_registers] by unit, $missing missing, $extra extra"
if {$missing > 0 || $extra > 0} {
    error "synth_units: the units do not hold the registers of the sign-off netlist"
}

# Add up the units
set total_cells 0
set total_buffers 0
set total_flops 0
set total_macros 0
set total_area 0.0
foreach unit $units {
    incr total_cells $count($unit,cells)
    incr total_buffers $count($unit,buffers)
    incr total_flops $count($unit,flops)
    incr total_macros $count($unit,macros)
    set total_area [expr {$total_area + $count($unit,area)}]
}

# Write the table
set csv [open $out_file w]
puts $csv "level,unit,module,cells,buffers,flops,macros,cell_area_um2,share_percent"
foreach unit $units {
    set share [format %.1f [expr {100.0 * $count($unit,cells) / $total_cells}]]
    set area [format %.0f $count($unit,area)]
    puts $csv [join [list $top $unit $module($unit) $count($unit,cells) $count($unit,buffers) $count($unit,flops) \
        $count($unit,macros) $area $share] ,]
}
puts $csv [join [list $top "sum of units" "" $total_cells $total_buffers $total_flops $total_macros \
    [format %.0f $total_area] 100.0] ,]
puts $csv [join [list $top "sign-off netlist" "" $flat_cells $flat_buffers $flat_flops $flat_macros \
    [format %.0f $flat_area] ""] ,]
close $csv
puts "units: $total_cells cells by unit, $flat_cells in the sign-off netlist"

# Log the cells of each module and of the whole
report_cell_usage
