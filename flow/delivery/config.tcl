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
# Core height: the top's core height (two slice rows of 86.4 um, a 12 um
# channel and two 20 um rails, for a 2:1 die) less the 2.16 um margins
set core_height    220.32
set macro_gap      2.0

# Routing
set max_layer      M6

# Spare gates
set spares_per_column 0
