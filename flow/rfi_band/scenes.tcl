# Back-end timing scenes

# Read the fast corner beside the slow one
# Sign-off times setup and hold at both corners in every mode, so repairs see the functional mode at both
# corners and the shift mode at both. BIST mode has the functional constraints and needs no scene.
set fast_libraries [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libraries $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach library $fast_libraries {
    read_liberty $library
}

# Name the libraries of each corner
proc corner_libraries {pattern} {
    lmap library [get_libs $pattern] {get_name $library}
}

# Read the constraints of each mode and define the scenes
# Call again after the clock tree, so that the port budgets follow the registers' mean arrival.
proc read_scenes {} {
    foreach mode {shift func} {
        set ::env(SIGNOFF_MODE) $mode
        set_mode $mode
        read_level_sdc
    }
    if {[llength [sta::scenes]] < 4} {
        set slow [corner_libraries *slow_1p08V_125C]
        set fast [concat [corner_libraries *fast_1p32V_m40C] [corner_libraries *fast_1p32V_m55C]]
        define_scene func_slow -mode func -liberty $slow
        define_scene func_fast -mode func -liberty $fast
        define_scene shift_slow -mode shift -liberty $slow
        define_scene shift_fast -mode shift -liberty $fast
        set_mode func
    }
}

# Load a stage in every scene
proc load_scenes {name} {
    read_db $::build_dir/$name.odb
    read_scenes
}

# Report the worst slacks of each scene
proc report_scenes {stage} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        puts [format "%s %-10s setup wns %8.3f tns %9.3f   hold wns %8.3f tns %9.3f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Ask more hold margin at the SRAMs' clock pins
# Their hold times are large and move most with extraction. Repair keeps 0.05 ns everywhere, and the
# raised uncertainty at these pins makes that 0.1 ns at the SRAM inputs.
proc widen_macro_hold {} {
    set clock_pins {}
    foreach master $::sram_masters {
        foreach inst [find_macros $master] {
            lappend clock_pins {*}[get_pins -quiet [$inst getName]/*CLK]
        }
    }
    foreach mode {shift func} {
        set_mode $mode
        set_clock_uncertainty -hold 0.10 $clock_pins
    }
}

# Ask more setup margin at the tester's multipliers and kurtosis compare
# The flat check reads the kit's Liberty on extracted wires, and there the stage-1 partial products and the
# kurtosis product came out 0.30 to 0.33 ns slower than in the flow platform's copy of the library that
# sign-off reads. The flat target is +0.30 ns. Synthesis also maps the kurtosis product's first stages to
# size-1 cells with fanouts of four to seven, which repair at the partition's own margin leaves alone.
# The compare of the product with its bounds, which ends in the report flags, is as long and as slow.
# Only the repairs see this uncertainty; views and sign-off keep the clock's own.
proc widen_product_setup {} {
    set patterns {
        u_tester.s1_cross* u_tester.s1_high_square* u_tester.s1_low_square*
        u_tester.s2_high_scaled* u_tester.s2_low_scaled* u_tester.high_partial* u_tester.low_partial*
        u_tester.rpt_flags*
    }
    set registers [get_cells -quiet $patterns]
    if {[llength $registers] == 0} {
        error "widen_product_setup: no multiplier registers found"
    }
    set clock_pins [get_pins -of_objects $registers -filter "name==CLK"]
    foreach mode {shift func} {
        set_mode $mode
        set_clock_uncertainty -setup 0.90 $clock_pins
    }
    set_mode func
    puts "widen_product_setup: 0.90 ns of setup uncertainty at [llength $clock_pins] multiplier and flag registers"
}
