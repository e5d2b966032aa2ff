# ============================================================================
# config.tcl: Moat-Egret top level settings
# ============================================================================

# Design
set top_module  moat_egret
set rtl_files   [design_files designs/moat_egret.json]
set blackboxes  {match_slice delivery}
set sdc_file    constraints/moat_egret.sdc

# Scan: the top's own chains, three on core_clk and one on fabric_clk,
# on scan ports 20 to 23 and held low outside test mode
set scan_chain_clocks {core_clk core_clk core_clk fabric_clk}
set scan_port_base    20
set scan_out_gate     test_mode
set sync_first_stage  *first_stage*

# Floorplan
# Outline, from slices of 155.52 x 82.08 um and delivery of
# 33.264 x 218.16 um:
#   core height   delivery's 218.16 (rails of 21.6 and a 10.8 um channel
#                 between the slice rows of 82.08)
#   die           (218.16 + 2 x 2.16) x 2 = 222.48 x 444.96 um, 2:1
#   core width    444.96 - 2 x 1.296 = 442.368
#   columns       delivery at the east edge, short of it by a strip of at
#                 least 5.184 um for the descriptor ports' buffers, slice
#                 columns west of it with channels of at most 12 um on the
#                 0.432 um grid, each placed in phase with the M7 straps
#                 (floorplan_top.tcl, which prints the strips and channels
#                 it gives); the west strip takes the rest of the width
set utilization 0.50
set kind        top
set channel     12.0
# Register bus relay registers by end, held beside their neighbours through
# global placement (floorplan_top.tcl)
set relay_ends [dict create \
  host     {host_cfg_* u_cfg_relay.host_end_*} \
  delivery {delivery_cfg_* u_cfg_relay.delivery_end_*}]

# Outputs tied to a constant
# The descriptor's match count field is 16 bits wide, but an event can
# match at most 2,048 subscriptions (12 bits), so its top four bits are 0.
set tied_outputs {
  desc_data[44] "match count bit 12, at most 2,048 matches"
  desc_data[45] "match count bit 13, at most 2,048 matches"
  desc_data[46] "match count bit 14, at most 2,048 matches"
  desc_data[47] "match count bit 15, at most 2,048 matches"
}

# Routing
set max_layer   M7

# Hold margin of the ECO's repairs (eco.tcl). The top times a partition from
# its timing view, and flat timing read a slice's match_end into the top's
# relay register 8.8 ps worse than the top did with the view (-0.8 ps
# flat at FF against a margin of 8 ps, run 25): the view has no derate on
# the partition's own clock tree and paths.
set eco_hold_margin 16.0

# Setup margin of the ECO's repairs, for the same reason. Flat timing read
# scan_in[2] into u_slice0's input register 8.4 ps short at SS where the
# top with the views kept some 30 ps (run 26): the path ends in 170 ps of
# the slice's own input wire and hold cell, and the view's setup arc takes
# no derate on them or on the slice's 260 ps of tree.
set eco_setup_margin 40.0

# Partitions from their views: the routed partitions' (views), or up to
# detailed routing those written from their built trees (BLOCK_VIEWS set to
# views_early by make)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "views"}]
set block_lefs  {}
set block_libs  {}
foreach partition {match_slice delivery} {
  lappend block_lefs build/$partition/$block_views/$partition.lef
  lappend block_libs build/$partition/$block_views/${partition}_$corner_name.lib
}

# Spare gates
set spares_per_column 0
