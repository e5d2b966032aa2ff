# ============================================================================
# config.tcl: match slice partition settings
# ============================================================================

# Design
set top_module  match_slice
set rtl_files   [design_files designs/match_slice.json]
set blackboxes  {}
set sdc_file    constraints/match_slice.sdc

# Floorplan
# The four predicate SRAMs run along the inner (north) edge as two facing
# pairs, each pair sharing one logic column. The pin edge is south.
set utilization    0.54
set kind           slice
set pin_edge       bottom
set column_width   20.0
set macro_gap      2.0

# Routing
set max_layer      M6

# Spare gates for the masked-equality change, per logic column
set spares_per_column 200
