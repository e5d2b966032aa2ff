# ============================================================================
# moat_egret_eco.toml: sign-off of the top level with the masked-equality
# slice
# ============================================================================

# The top's layout is the one that moat_egret.toml signs off: the ECO keeps
# the slice's outline, pins and pin order, so the top is not laid out again.
# Its GDS takes in the ECO slice's GDS, its timing reads the ECO slice's
# timing views, and its RTL and bench are the patched copy that the ECO
# slice was signed off against (eco/*.patch).
include = "signoff/moat_egret.common.toml"
design  = "designs/moat_egret_eco.json"
patience = 4

[files]
synth = "build/moat_egret/1_synth.v"
odb   = "build/moat_egret/final.odb"
gds   = "build/moat_egret_eco/final.gds"

# Hardened partitions: the ECO slice, whose own sign-off run the levels
# check reads; the delivery partition and the rest are in the common file
[[macro]]
name   = "match_slice"
lef    = "build/match_slice_eco/views/match_slice.lef"
gds    = "build/match_slice_eco/final.gds"
lib    = { slow = "build/match_slice_eco/views/match_slice_slow.lib", fast = "build/match_slice_eco/views/match_slice_fast.lib", typical = "build/match_slice_eco/views/match_slice_typical.lib" }
report = "build/signoff/match_slice_eco/report.json"
