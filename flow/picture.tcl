# Layout picture
# Words in the environment: LEVEL, DEF, IMAGE, and PARTITION_LEF at the top.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $pdk/sg13g2_sram/lef/$master.lef
    }
}
if {$::env(LEVEL) eq "moraine"} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# Draw the layout with the grid, 1,600 pixels wide unless WIDTH says otherwise
set width 1600
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
puts "picture: $::env(IMAGE)"
