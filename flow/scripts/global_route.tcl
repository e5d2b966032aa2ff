# ============================================================================
# global_route.tcl: global routing and antenna repair
# ============================================================================

set stage_input_db build/$::env(LEVEL)/4_cts.odb
set ::clock_tree_built 1
# The top is timed at every corner here (see hold below)
set ::all_corners [expr {$::env(LEVEL) eq "moat_egret"}]
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# Hold of the top at every corner, before routing. Its tree stage times the
# slow corner only, on which the tree is balanced to the partitions' views,
# so the fast corner's hold was left to the ECO: run 16's top ECO inserted
# 697 hold buffers on the routed database for 692 endpoints, 256 of them
# the event FIFO register files' write data (the register file model asks 50 ps of hold
# at every corner, and the beat registers' clock-to-output at FF is far
# less), and its route ended with 1,740 violations among them. Repaired
# here, the buffers are placed and then routed with everything else. The
# hold margin is the ECO's (eco_hold_margin): at the partitions' 8 ps, run
# 27's ECO found 952 endpoints short of its margin on the routed top,
# inserted 1,027 hold buffers there, and its routing kept 153 violations
# beside the host bridge and in the channel between the slice rows. The
# setup margin is the partitions' at their tree stage (cts.tcl).
if {$kind eq "top"} {
  estimate_parasitics -placement
  unset_dont_use [get_lib_cells */HB*xp67_*]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 20.0
  detailed_placement -max_displacement {160 80}
  check_placement -verbose
  global_connect
  report_worst_slack -min -digits 1
}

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
