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
#   core width    (cells / 0.52 + 2,809.0 of SRAMs) / 213.84 on the 0.432 um
#                 grid: rounded up it would start at 50.99%, more than a
#                 point under 52%, so floorplan.tcl takes the step below
#                 (30.672 um, 52.2%)
# The top places delivery so that its supply pin pieces keep their phase
# with the top's M7 straps (floorplan_top.tcl, pdn_top.tcl).
set core_height       213.84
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
