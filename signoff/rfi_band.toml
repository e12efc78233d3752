include = "signoff/rfi_band.limits.toml"
design = "designs/rfi_band.json"

[files]
synth = "build/rfi_band/synth/rfi_band.v"
def = "build/rfi_band/final.def"
gds = "build/rfi_band/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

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
