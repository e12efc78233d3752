# Timing of a saved stage in one mode
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE)
estimate_parasitics -placement

# Report the worst paths
set mode $::env(SIGNOFF_MODE)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Append the summary line
set channel [open $::env(REPORT) a]
puts $channel [format "%-9s %-6s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $level $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $channel
