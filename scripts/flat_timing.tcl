# Flat timing across the hierarchy
# Environment: CORNER (slow or fast), SIGNOFF_MODE, TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF,
# and optionally SDC, PERIOD_CUT (ns, for the self-test) and REPORT (a file that gets one summary line).
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set partitions {u_band0 u_band1 u_band2 u_band3}

proc stop {text} {
    puts "flat timing: FAIL: $text"
    exit 1
}

# Check every input exists
set sdc [file join $root_dir constraints moraine.sdc]
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc]
foreach path $inputs {
    if {![file readable $path]} {
        stop "missing file $path"
    }
}
if {$corner ni {slow fast}} {
    stop "unknown corner $corner"
}
set check [dict get {slow max fast min} $corner]
puts "flat timing: mode $mode, $corner corner, [dict get {max setup min hold} $check]"

# Read the kit's views of one corner
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
foreach master $sram_masters {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $pdk/sg13g2_sram/lef/$master.lef
    }
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
    read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Link the top over the partition's netlist
puts "flat timing: reading $::env(PARTITION_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier moraine

# Annotate each level's extracted parasitics
puts "flat timing: reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    puts "flat timing: reading $::env(PARTITION_SPEF) for $instance"
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# Read the constraints on the built tree
# Port budgets then count from the mean clock arrival, as at sign-off.
set ::clock_tree_built 1
puts "flat timing: reading $sdc"
source $sdc
set_propagated_clock [all_clocks]

# Cut the core period for the self-test
if {[info exists ::env(PERIOD_CUT)] && $::env(PERIOD_CUT) ne ""} {
    puts "flat timing: core clock cut to $::env(PERIOD_CUT) ns"
    create_clock -name clk -period $::env(PERIOD_CUT) [get_ports clk]
    set_propagated_clock [get_clocks clk]
}

# Count nets without parasitics
# A driver whose net has no load (an SRAM's unread port) has no wire to extract and is listed apart.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set text [string trim $report]
if {![regexp {Found\s+\d+\s+unannotated} $text]} {
    stop "no annotation summary in the report"
}
set unannotated 0
set dangling 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set loads 0
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net]]}]
        }
    }
    if {$loads == 0 && $pin ne ""} {
        incr dangling
    } else {
        incr unannotated
        puts "flat timing: no parasitics on the net of $name"
    }
}
puts "flat timing: [expr {$unannotated + $dangling}] drivers unannotated, $dangling of them on nets without load"

# Show where port budgets count from
foreach clock {clk rng_clk tck} {
    puts "flat timing: mean clock arrival of $clock [format %.3f [mean_clock_arrival $clock]] ns"
}

# Report the worst paths
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay $check -group_path_count 50 -slack_max 0 -format end -digits 3
report_checks -path_delay $check -slack_max 0 -format full_clock_expanded -digits 3
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
report_tns -$check -digits 3
report_worst_slack -$check -digits 3

# Judge slack and annotation
set summary [format "flat timing: moraine %-5s %-4s %-5s wns %8.3f ns tns %10.3f ns unannotated %d" \
    $mode $corner [dict get {max setup min hold} $check] $worst $total $unannotated]
puts $summary
if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) a]
    puts $channel $summary
    close $channel
}
if {$unannotated > 0} {
    stop "$unannotated nets without parasitics"
}
if {$worst < 0} {
    stop "negative slack [format %.3f $worst] ns"
}
puts "flat timing: PASS"
