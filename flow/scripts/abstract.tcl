# ============================================================================
# abstract.tcl: partition LEF and timing model of one corner
# ============================================================================

# One corner a session: with several loaded, a model takes the slow
# corner's clock-to-output at the fast corner too.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
# Views go to build/LEVEL/views, or to VIEWS
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$::env(LEVEL)/views"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Functional case analysis, so the model holds functional arcs only
set ::free_test_pins 0

if {$stage eq "final"} {
  set ::clock_tree_built 1
  set stage_input_db build/$::env(LEVEL)/final.odb
  source flow/scripts/load.tcl
  file mkdir $views
  set_propagated_clock [all_clocks]
  read_spef build/$level/6_final.spef
} elseif {$stage eq "4_cts"} {
  # Views of the built tree on placement parasitics, from which the top
  # can start before the partition is routed
  set ::clock_tree_built 1
  set stage_input_db build/$::env(LEVEL)/4_cts.odb
  source flow/scripts/load.tcl
  file mkdir $views
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  # A placed partition has no clock tree, and its bare clock net would
  # give the model well over a nanosecond of insertion delay. The slow
  # session builds a provisional tree for the views only; the others
  # read it.
  set tree_db $views/${stage}_tree.odb
  set stage_input_db [expr {$corner eq "SS" ? "build/$::env(LEVEL)/$stage.odb" : $tree_db}]
  source flow/scripts/load.tcl
  file mkdir $views
  if {$corner eq "SS"} {
    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
      -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
    detailed_placement -max_displacement {160 80}
    write_db $tree_db
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The clock port is driven ideally, since the model would count the SDC's
# driving cell into every arc and the top drives the pin with its own tree
set_drive 0 [get_ports core_clk]

set corner_name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$corner_name $views/${level}_$corner_name.lib
# The obstruction covers the whole outline on each layer in use, so that the
# LEF of the built tree and of the routed partition are the same: the top
# is laid out on the first and finished on the second.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %g %g ;" \
    [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  set handle [open $views/$level.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "abstract: no obstruction in $views/$level.lef"
  }
  set head [string range $text 0 $start]
  set tail [string range $text [expr {$start + 1}] end]
  regsub -all -line {^     RECT .*;$} $tail "     $outline" tail
  set handle [open $views/$level.lef w]
  puts -nonewline $handle "$head$tail"
  close $handle
}
