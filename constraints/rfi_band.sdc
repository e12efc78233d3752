# Band partition constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
    error "rfi_band.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set clk_period 50.0
} else {
    set clk_period 8.68
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.020 $output_ports

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream and pulse blank
set sample_inputs [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$outside -max 7.2 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 7.2 [get_ports pblank]
set_output_delay {*}$outside -min 0.0 [get_ports pblank]

# Registered interfaces to the top
set registered_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] run slot_strobe fus_* rei_ready bist_start}]
set registered_outputs [get_ports {cfg_ack cfg_rdata[*] rpt_* rei_valid rei_slot[*] rei_chan[*] rei_pol rei_power[*] rei_flag bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 4.3 $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max 4.3 $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# Scan chains
if {$mode eq "shift"} {
    set scan_budget 25.0
} else {
    set scan_budget [expr {$clk_period / 2}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# The raw reset is asynchronous and released through the partition's own synchronizer, so it has no hold
# relation to clk. It is launched at the ideal clock edge only to give the path a start. Its wire is bounded
# to half a period so that both synchronizer stages see it in the same cycle; a launch at the mean clock
# arrival would charge the tree's insertion delay to that wire, since the bound ignores clock latency. In
# shift mode the test-mode bypass hands it to every register's clear, so there it gets half the shift period.
if {$mode eq "shift"} {
    set reset_bound 25.0
} else {
    set reset_bound 4.3
}
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
