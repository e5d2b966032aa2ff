# ============================================================================
# detail_route.tcl: detailed routing, antenna repair and fill
# ============================================================================

set stage_input_db build/$::env(LEVEL)/5_1_grt.odb
set ::clock_tree_built 1
set ::free_test_pins 0
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Route
file mkdir build/$level/5_route_report
set route_args [list \
  -output_drc build/$level/5_route_report/route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1]
detailed_route {*}$route_args

# Antennas, with each repair routed again
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file build/$level/5_route_report/antennas.rpt

# Fill, in the implant of each row's neighbours
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db build/$level/5_route.odb

# Parasitics of the routed wires for the repair at every corner. Extraction
# drops the router's minimum-area patches, so it follows the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/5_route.spef
