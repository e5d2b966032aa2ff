# ============================================================================
# match_slice.toml: sign-off configuration of the match slice
# ============================================================================

include = "signoff/match_slice.limits.toml"
design  = "designs/match_slice.json"

[files]
synth = "build/match_slice/1_synth.v"
odb   = "build/match_slice/final.odb"
gds   = "build/match_slice/final.gds"

# SRAM models
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/match_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/match_slice.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"
