include = "signoff/rfi_band.limits.toml"
design = "designs/rfi_band.json"

[vars]
build = "build"

[files]
synth = "$build/rfi_band/synth/rfi_band.v"
def = "$build/rfi_band/final.def"
gds = "$build/rfi_band/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The top's macro, met by the top-level bench in which the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rfi_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfi_band.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rfi_band.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the outputs low"

# Partition port budgets, from the specification's port budget table
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pblank"
modes = ["func", "bist"]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fus_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rei_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "run"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slot_strobe"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "raw core reset, asserted asynchronously and released through the partition's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the raw reset bypasses the synchronizer so that the tester controls every clear"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]", "cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]"]
reason = "no partition register is wider than 26 bits; the bus is the ring's 32-bit word"

# Partition-level bench: late and withheld fused flags, the flag map across runs, and memory BIST per macro
[[extra_bench]]
top = "rfi_band_tb"
files = ["tb/rfi_band_tb.sv", "tb/rfi_band_monitors.sv"]
plusargs = ["+test=late", "+test=rerun", "+test=bist", "+test=bist +sram_fault=0", "+test=bist +sram_fault=1", "+test=bist +sram_fault=2", "+test=bist +sram_fault=3"]

# Power on the peak-load workload at the typical corner, release 2.1's recovery target
[[goal]]
figure = "power_mw"
max = 29.0
