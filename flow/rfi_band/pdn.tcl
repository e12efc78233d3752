# Partition power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and the TopMetal1 pin straps
# The TopMetal1 straps also carry the die's north-south current at the top, so each rail gets 18 um
# every 80 um, over a fifth of the width even where the last strap of a rail falls off the edge. They run to
# the partition edge, where the top continues them across its spine.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 18.0 -pitch 80.0 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Draw Metal5 straps over the logic
# They run parallel to the rails in a grid of their own, each midway between two rails. An edge on a rail
# centre put their TopVia1 cuts 0.26 um from the rails' stacks, against the 0.42 um that TV1.b asks.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 37.8 -offset 13.23
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Cross the accumulators' Metal4 supply pins densely
# These macros read and write every cycle and draw most of the partition's current.
define_pdn_grid -name accumulators -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid accumulators -layer Metal5 -width 2.2 -pitch 10.08 -offset 3.0
add_pdn_connect -grid accumulators -layers {Metal4 Metal5}
add_pdn_connect -grid accumulators -layers {Metal5 TopMetal1}

# Cross the tile macros' Metal4 supply pins
define_pdn_grid -name tiles -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid tiles -layer Metal5 -width 2.2 -pitch 20.16 -offset 3.0
add_pdn_connect -grid tiles -layers {Metal4 Metal5}
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# Build and check every supply pin
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
