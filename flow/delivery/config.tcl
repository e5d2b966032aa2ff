# ============================================================================
# config.tcl: delivery partition settings
# ============================================================================

# Design
set top_module  delivery
set rtl_files   [design_files designs/delivery.json]
set blackboxes  {}
set sdc_file    constraints/delivery.sdc

# Floorplan
# Full height of the top's east side: bitmap SRAM 0 north, SRAM 1 south,
# descriptors east at mid height, matches and register bus west.
set utilization    0.52
set kind           delivery
#
# Delivery spans the top's core, so its die is as high as that core:
#   top core      2 x 82.08 (slice rows) + 10.8 (channel) + 2 x 21.6 (rails) = 218.16
#   core height   218.16 - 2 x 2.16 = 213.84
#   core width    (1,724.8 / 0.52 + 2,809.0) / 213.84 = 28.65, so 28.944
#   die           31.536 x 218.16 um
# The outline was fixed at RTL freeze (sign-off's die_area_um2 limit,
# 6,880 um2) and the top is built round it. The 16-entry match queues
# added 234.4 um2 of cells after it, so the width is held and the
# starting utilization is 58.0%:
#   (1,959.2 / (28.944 x 213.84 - 2,809.0)) = 0.580
set core_height       213.84
set core_width_frozen 28.944
set macro_gap         2.0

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
set max_layer      M6

# Ports whose input buffer's net the ECO keeps from hold repair (eco.tcl)
set eco_split_ports {desc_ready}

# Spare gates
set spares_per_column 0
