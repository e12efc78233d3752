include = "signoff/moraine.limits.toml"
design = "$build/eco/designs/moraine.json"

[vars]
build = "build"
partition_run = "build/signoff/rfi_band_eco"
patience = 3

# The ECO'd top on the ECO'd partition, against the top synthesized from the patched RTL
[files]
synth = "$build/eco/moraine/synth/moraine.v"
def = "$build/eco/moraine/final.def"
gds = "$build/eco/moraine/final.gds"

# The released top, whose ports, pins, outline, clock tree and placement the ECO keeps
# The top's own logic changes, so its netlist and base layers do not stay as released.
[frozen]
start = "$build/eco/start/moraine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_datapath.u_long_integration.record_count*", "_21090_", "_21109_", "_21110_", "_21114_",
    "_21115_", "_21116_", "_21117_", "_21118_", "_21131_", "_21132_", "_21136_", "_21137_", "_21138_",
    "_21139_", "_21140_", "_21141_", "_21153_", "_21154_", "_21156_", "_21157_", "_21158_", "_21159_",
    "_21160_", "_21171_", "_21172_", "_21176_", "_21177_", "_21178_", "_21179_", "_21180_", "_21181_",
    "_21182_", "_21183_", "_21184_", "_21185_", "_21186_", "_21187_", "_21188_", "_21189_", "_21190_",
    "_21191_", "_21192_", "_21193_", "_21194_", "_21195_", "_21196_", "_21197_", "_21198_", "_21199_",
    "_21200_", "_21201_", "_21240_", "_21241_", "_21242_", "_21243_", "_21244_", "_21245_", "_21246_",
    "_29788_", "_29789_", "_29790_", "_29791_", "fanout1249", "fanout1282",
    "_21112_", "_21134_", "_21174_"]
reason = "the new record counters join the clock tree as scan flops, and the gates of the arbitration cones that the patch replaced are swept, as the top's ECO report lists"

# Size of the change, from the patch before the layout
# The change stage copies 289 gates and 12 registers (301 cells). Half as much again for repair bounds the
# added cells, a quarter of the patch the swept cells, and two nets a patch cell the nets whose wires change.
[[goal]]
figure = "cells_added"
max = 451

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "nets_rerouted"
max = 602

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The ECO'd partition, whose whole run the levels check reads
[[macro]]
name = "rfi_band"
lef = "$build/eco/rfi_band/rfi_band.lef"
gds = "$build/eco/rfi_band/final.gds"
lib = { slow = "$build/eco/rfi_band/rfi_band_slow.lib", typical = "$build/eco/rfi_band/rfi_band_typ.lib", fast = "$build/eco/rfi_band/rfi_band_fast.lib" }
report = "$partition_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/moraine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moraine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/moraine.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's chain outputs low"

# Budgets that the specification leaves to the design: scan ports outside shift mode, and the
# functional ports while the tester drives clk at the shift rate
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pblank*"
modes = ["shift"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rng_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rng_out_*"
modes = ["shift"]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[power]
sources.VDD = [["TopMetal2", 503.28, 2422.26], ["TopMetal2", 1509.84, 2422.26], ["TopMetal2", 2516.40, 2422.26], ["TopMetal2", 754.92, 95.90], ["TopMetal2", 2264.76, 95.90]]
sources.VSS = [["TopMetal2", 503.28, 2361.04], ["TopMetal2", 1509.84, 2361.04], ["TopMetal2", 2516.40, 2361.04], ["TopMetal2", 754.92, 34.68], ["TopMetal2", 2264.76, 34.68]]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge", "u_ring_node.request", "u_tap.bist_request", "u_top_bist.acknowledge", "u_top_bist.active", "u_top_bist.done", "u_top_bist.fail", "u_top_bist.refused"]
reason = "four-phase request and acknowledge levels between rng_clk, clk and tck, and the BIST status levels, which change only at the start and end of a run, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held"]
reason = "the ring request's address, data and write enable, held without reset while the request level is raised; the core reads them after its synchronizer sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.answer_data", "u_core_regs.answer_status"]
reason = "the core's answer, held without reset while the acknowledge level is raised; the ring node takes it after its synchronizer sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_node.u_core_ready_sync.stage1", "u_tap.u_core_ready_sync.stage1"]
reason = "the raw core reset, seen by the ring node and the test port through their own synchronizers so that they withdraw a pending request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "raw core reset, asserted asynchronously and released through the top's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rng_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "raw ring reset, asserted asynchronously and released through a two-stage synchronizer on rng_clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "raw test port reset, asserted asynchronously and released through a two-stage synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_band*.rst_n"]
reason = "each partition synchronizes the raw core reset with two stages of its own, judged at the partition's level"

[[crossing]]
scheme = "other"
from = ["rst_n", "rng_rst_n", "trst_n"]
modes = ["shift"]
reason = "in test mode the raw resets bypass the synchronizers so that the tester controls every clear"

# The die is over 3 mm square, where the kit's extra rules run for over an hour; a release leaves them out
# above 10,000 cells too.
[decks]
extra_rules = false
