# Hand-off read-back in the timer
set handoff [file normalize $::env(HANDOFF)]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set tag "$level $mode $corner"

# Name the views of this level, corner and mode
# Cells come from the flow platform's Liberty and SRAMs from the kit, as sign-off reads them.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
if {$level eq "moraine"} {
    lappend libraries $handoff/lib/rfi_band_$corner.lib
}
set netlist $handoff/netlist/$level.v
set spef $handoff/spef/${level}_$corner.spef
set sdc $handoff/sdc/${level}_${mode}_$corner.sdc
foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file exists $file]} {
        puts "readback: $tag: FAIL missing file $file"
        exit 1
    }
}

# Read the cells, the netlist and the parasitics
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef

# Count the drivers without parasitics that have loads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section none
set loaded 0
set unloaded 0
set partly 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section plain
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partly
        set partly $count
        continue
    }
    set name [string trim $line]
    if {$section ne "plain" || $name eq ""} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    if {$net eq ""} {
        puts "readback: $tag: cannot find the net of $name, counted as loaded"
        incr loaded
        continue
    }
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $sinks] + [llength $outputs] > 0} {
        puts "readback: $tag: unannotated loaded net of $name"
        incr loaded
    } else {
        incr unloaded
    }
}
puts "readback: $tag: unannotated loaded nets $loaded, unloaded drivers $unloaded, partly annotated $partly"

# Read the mode's constraints as sign-off wrote them
# Sign-off writes them with capacitance in fF, so the command units are set to match before reading.
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "readback: $tag: constraints begin"
if {[catch {read_sdc $sdc} message]} {
    puts "readback: $tag: FAIL constraints: $message"
    exit 1
}
puts "readback: $tag: constraints end"

# Read the parasitics again
# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# Report the worst paths and slacks
report_checks -path_delay max -format end -group_path_count 2
report_checks -path_delay min -format end -group_path_count 2
with_output_to_variable setup { report_worst_slack -max -digits 4 }
with_output_to_variable hold { report_worst_slack -min -digits 4 }
if {![regexp {worst slack max (\S+)} $setup -> setup_slack] || ![regexp {worst slack min (\S+)} $hold -> hold_slack]} {
    puts "readback: $tag: FAIL no worst slack reported"
    exit 1
}
puts "readback: $tag: setup slack $setup_slack hold slack $hold_slack"
puts "readback: $tag: done"
