include = "signoff/moraine.limits.toml"
design = "designs/moraine.json"

[vars]
build = "build"
patience = 3

[files]
synth = "$build/moraine/synth/moraine.v"
def = "$build/moraine/final.def"
gds = "$build/moraine/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "rfi_band"
lef = "$build/rfi_band/rfi_band.lef"
gds = "$build/rfi_band/final.gds"
lib = { slow = "$build/rfi_band/rfi_band_slow.lib", typical = "$build/rfi_band/rfi_band_typ.lib", fast = "$build/rfi_band/rfi_band_fast.lib" }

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

# Power on the peak-load workload at the typical corner, four partitions included, release 2.1's recovery
# target
[[goal]]
figure = "power_mw"
max = 139.0
