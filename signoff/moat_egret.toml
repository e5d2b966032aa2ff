# ============================================================================
# moat_egret.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/moat_egret.common.toml"
design  = "designs/moat_egret.json"
patience = 4

[files]
synth = "build/moat_egret/1_synth.v"
odb   = "build/moat_egret/final.odb"
gds   = "build/moat_egret/final.gds"

# Hardened partitions: the frozen slice; the delivery partition, the
# SRAMs, modes, scan, crossings and unread ports are in the common file
[[macro]]
name = "match_slice"
lef  = "build/match_slice/views/match_slice.lef"
gds  = "build/match_slice/final.gds"
lib  = { slow = "build/match_slice/views/match_slice_slow.lib", fast = "build/match_slice/views/match_slice_fast.lib", typical = "build/match_slice/views/match_slice_typical.lib" }

