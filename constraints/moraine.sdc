# Top-level constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
    error "moraine.sdc: unknown mode $mode"
}

# Core clock
# In shift mode the tester drives clk and rng_clk at the test clock's rate.
if {$mode eq "shift"} {
    set clk_period 50.0
    set ring_period 50.0
} else {
    set clk_period 8.68
    set ring_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock
create_clock -name rng_clk -period $ring_period [get_ports rng_clk]

# Test clock
set test_period 50.0
create_clock -name tck -period $test_period [get_ports tck]

# Uncertainty of every clock
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan enable and test mode per mode
# Functional and BIST timing sees the scan muxes and reset synchronizers in their mission state.
# Shift timing sees the chains, with raw resets and the SRAM enables held low.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drive inputs and load outputs
# Timing views are written without driving cells, because the view would carry the driver into every arc.
# Budgeted inputs of the mode get the weaker driver of the neighbouring chips.
if {$mode eq "shift"} {
    set budget_inputs [get_ports {tms tdi scan_en test_mode scan_in[*]}]
} else {
    set budget_inputs [get_ports {smp* res_ready rng_in_* tms tdi}]
}
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X $budget_inputs
}
set_load 0.020 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival rng_clk]
set test_outside [at_mean_arrival tck]

# Sample streams and pulse blank on the west edge
set sample_inputs [get_ports {smp*_valid smp*_first smp*_data[*]}]
set_input_delay {*}$core_outside -max 5.6 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 5.6 [get_ports {pblank[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pblank[*]}]

# Result stream on the east edge
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core_outside -max 3.9 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.9 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Register ring at half its period
set ring_budget [expr {$ring_period / 2}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {rng_in_*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {rng_in_*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {rng_out_*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {rng_out_*}]

# Test access port at half its period
# tdo is launched on the rising edge of tck, so the output budget leaves half a period.
set test_budget [expr {$test_period / 2}]
set_input_delay {*}$test_outside -max $test_budget [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -max $test_budget [get_ports tdo]
set_output_delay {*}$test_outside -min 0.0 [get_ports tdo]

# Scan chains at half the period of their clock
# Chains 0 to 19 shift on clk and chain 20 on rng_clk.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set ring_scan_in [get_ports {scan_in[20]}]
set ring_scan_out [get_ports {scan_out[20]}]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in [lindex $ring_scan_in 0]]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out [lindex $ring_scan_out 0]]
set core_scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out

# Resets
# Each reset is asynchronous and released through a synchronizer in its own domain, and the raw core
# reset also reaches the ring and test-port synchronizers as data, so none has a hold relation to a clock.
# Each is launched at its own clock's ideal edge only to give the path a start. Its wire is bounded to half a
# core period so that both stages of a synchronizer see it in the same cycle; a launch at the mean clock
# arrival would charge the tree's insertion delay to that wire, since the bound ignores clock latency, and
# flat timing across the partitions then showed the bound missed. In shift mode the test-mode
# bypass hands each reset to every register's clear, so there it gets half the shift period.
if {$mode eq "shift"} {
    set reset_bound 25.0
} else {
    set reset_bound 4.3
}
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock rng_clk 0.0 [get_ports rng_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set reset_inputs [get_ports {rst_n rng_rst_n trst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring to core handshake
# Request, acknowledge and the held address, data and answer cross between rng_clk and clk through
# two-stage synchronizers, and the held fields are stable for at least two cycles of the receiving clock
# before they are sampled. The path is bounded to one core period and has no hold relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rng_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rng_clk]
set_false_path -hold -from [get_clocks rng_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rng_clk]

# Test port to core handshake
# The BIST start request crosses from tck by the same four-phase handshake, and done, active and fail
# return as quasi-static bits through synchronizers, so the bound and the missing hold relation match the ring's.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
