# ============================================================================
# delivery.toml: sign-off configuration of the delivery partition
# ============================================================================

include = "signoff/delivery.limits.toml"
design  = "designs/delivery.json"

[files]
synth = "build/delivery/1_synth.v"
odb   = "build/delivery/final.odb"
gds   = "build/delivery/final.gds"

# SRAM models
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/delivery.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/delivery.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"
