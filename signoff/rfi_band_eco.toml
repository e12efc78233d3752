include = "signoff/rfi_band.limits.toml"
design = "$build/eco/designs/rfi_band.json"

[vars]
build = "build"

# The ECO synthesis of the patched RTL, and the released layout with the ECO applied
[files]
synth = "$build/eco/rfi_band/synth/rfi_band.v"
def = "$build/eco/rfi_band/final.def"
gds = "$build/eco/rfi_band/final.gds"

# The released partition, which the ECO keeps but for the cells it removes and the flops it adds
# The removed cells are the dropped register late_pending and the gates and release repair buffers swept
# behind it and behind the changed slot and drain registers. The added flops are the drain's backlog count,
# last tested slot and short-slot bit and the flagger's leave_blocked, which join the clock tree.
[frozen]
start = "$build/eco/start/rfi_band.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_drain.waiting*", "u_drain.tested_slot*", "u_drain.short_slot*", "u_drain.u_flagger.leave_blocked*",
    "u_drain.late_pending*", "_20710_", "_20711_", "_20712_", "_20713_", "_20763_", "_20764_", "_20765_",
    "_20766_", "_20768_", "_20769_", "_20771_", "_20772_", "_20774_", "_20775_", "_21157_", "_21288_",
    "_21289_", "_21292_", "_21293_", "_21294_", "_21295_", "_21296_", "_21297_", "_21298_", "_21299_",
    "_21300_", "_21301_", "_21302_", "_21303_", "_21304_", "_21305_", "_21306_", "_21307_", "_21419_",
    "_21420_", "_21422_", "_21424_", "_21425_", "_21428_", "_21429_", "_21430_", "_21433_", "_21435_",
    "_21436_", "_21438_", "_21439_", "_21441_", "_21442_", "_24288_", "_24289_", "_24292_", "_24555_",
    "_24556_", "_24576_", "_24577_", "_24578_", "_35184_", "_35185_", "_35204_", "_35205_", "_35206_",
    "_35207_", "_35208_", "_36686_", "_36687_", "_36689_", "_36690_", "_36915_", "_36916_", "rebuffer3670",
    "rebuffer3671", "rebuffer3672"]
reason = "the ECO removes the dropped register and the gates that the change stage sweeps, and adds the new registers to the clock tree, as the partition's ECO report lists"

# Size of the change, from the patch before the layout
# The change stage copies 552 gates and 18 registers (570 cells). Allowing half as much again for hold and
# fanout repair and tie cells gives the bound on added cells, a quarter of the patch bounds the swept cells,
# and two nets a patch cell bounds the nets whose wires change.
[[goal]]
figure = "cells_added"
max = 855

[[goal]]
figure = "cells_removed"
max = 142

[[goal]]
figure = "nets_rerouted"
max = 1140

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The top's macro, met by the top-level bench in which the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$build/eco/src/tb/sram_fault_pkg.sv", "$build/eco/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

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
files = ["$build/eco/src/tb/rfi_band_tb.sv"]
plusargs = ["+test=late", "+test=rerun", "+test=bist", "+test=bist +sram_fault=0", "+test=bist +sram_fault=1", "+test=bist +sram_fault=2", "+test=bist +sram_fault=3"]
