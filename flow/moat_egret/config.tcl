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
set utilization 0.50
set kind        top
set channel     12.0

# Routing
set max_layer   M7

# Partitions from their placed abstracts
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set block_lefs  {}
set block_libs  {}
foreach partition {match_slice delivery} {
  lappend block_lefs build/$partition/views/$partition.lef
  lappend block_libs build/$partition/views/${partition}_$corner_name.lib
}

# Spare gates
set spares_per_column 0
