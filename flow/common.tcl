# Layout setup shared by both levels
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Name the kit's views
# Sign-off reads the layout with the flow platform's technology and cell LEFs, whose generated via rules
# differ from the kit's own, so the grid's vias are made from those; SRAMs come from there where it has them.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Read the physical views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $pdk/sg13g2_sram/lef/$master.lef
    }
}

# Read one corner, the slow one unless CORNER names another
# Each corner is read in a session of its own, so that a view written here holds only that corner.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
    read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Read the hardened partition at the top
if {$level eq "moraine"} {
    read_lef $::env(PARTITION_LEF)
    read_liberty [string map [list _slow.lib _$corner.lib] $::env(PARTITION_LIB)]
}

# Keep repair away from cells that only the flow places
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlh* sg13g2_dll* sg13g2_fill_* sg13g2_decap_*}

# Scan twins of the plain flops
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Save a stage as database and DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "saved $::build_dir/$name.odb and .def"
}

# Load an earlier stage with its constraints
proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_level_sdc
}

# Read the level's constraints, failing on a query that matches nothing
# OpenSTA only warns there, which would let a renamed port drop its budget unseen.
proc read_level_sdc {} {
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) func
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} {
                return $found
            }
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {[llength [::flow_plain_QUERY -quiet {*}$options $pattern]] == 0} {
                    error "constraints: QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::root_dir/constraints/$::level.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    if {$failed} {
        error $message
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Find the instances of a master, ordered by name
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

# Read a level's outline table: the die and every pin shape, in database units
proc read_outline {path} {
    set die {}
    set pins {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 0 || [string match #* [lindex $line 0]]} {
            continue
        }
        switch -- [lindex $line 0] {
            die {
                set die [lrange $line 1 4]
            }
            pin {
                lappend pins [lrange $line 1 end]
            }
            default {
                error "outline: cannot read '$line' in $path"
            }
        }
    }
    close $channel
    if {[llength $die] != 4} {
        error "outline: $path has no die"
    }
    return [list $die $pins]
}

# Place the signal pins of an outline table where they stand in it
# Every signal port must have exactly one shape there, and every shape a port.
proc place_outline_pins {pins} {
    set block [ord::get_db_block]
    set placed {}
    foreach pin $pins {
        lassign $pin name direction use layer x0 y0 x1 y1
        if {$use in {POWER GROUND}} {
            continue
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "outline: pin $name is not a port of [$block getName]"
        }
        if {[dict exists $placed $name]} {
            error "outline: pin $name has more than one shape"
        }
        set centre [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
        set size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -placed_status
        dict set placed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            error "outline: port [$bterm getName] has no place in the outline"
        }
    }
    puts "outline: [dict size $placed] pins placed as the outline gives them"
}
