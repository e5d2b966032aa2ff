# ============================================================================
# global_route.tcl: global routing and antenna repair
# ============================================================================

set stage_input_db build/$::env(LEVEL)/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# Layers
# Clock nets keep to M4 and above, as the tree stage estimates them on M5.
# With M2 and M3 open to them (46 and 36 ohm/um in the platform's RC table,
# against 20 and 19 on M4 and M5), the slice's routed tree read 152 ps of
# skew and 376 ps of slew at a leaf buffer, where the tree stage had 78 ps.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set_macro_extension 2

# Route. A handful of overflowing edges is left to the detailed router,
# which clears them far more easily than further global iterations.
file mkdir build/$level/5_route_report
global_route \
  -congestion_iterations 50 \
  -allow_congestion \
  -congestion_report_file build/$level/5_route_report/congestion.rpt \
  -verbose

# Timing is repaired after the tree and again at every corner on the
# extracted wires (eco.tcl). Repair on global-route parasitics was dropped:
# on the slice, its setup pass took 10 minutes and the incremental route of
# the repaired nets ran for over 20 more without finishing.

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db build/$level/5_1_grt.odb

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Placement estimates, since antenna repair leaves no global routes to
# estimate from
set ::free_test_pins 0
read_sdc $sdc_file
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > build/$level/5_route_report/setup_grt.txt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > build/$level/5_route_report/hold_grt.txt
