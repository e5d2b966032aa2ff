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

  # Supply straps in pieces one top M7 strap pitch long. The drop analysis
  # feeds a block's whole current in at the middle of each pin rectangle,
  # so a strap drawn as one rectangle drew a slice's 38 mW through eight
  # points; in pieces it is spread along the strap, as the partition's own
  # grid spreads it. The pieces end midway between the top's M7 strap pairs
  # in every placement (pdn_top.tcl stops on a split V6 array).
  set piece_pitch 10.8
  set piece_phase 1.136
  set pins ""
  foreach line [split $head "\n"] {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
      set in_supply 1
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
      set in_supply 0
    }
    if {[info exists in_supply] && $in_supply
        && [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]
        && ($x1 - $x0) > ($y1 - $y0)} {
      set start $x0
      set edge [expr {$piece_phase + ceil(($x0 - $piece_phase) / $piece_pitch + 1e-6) * $piece_pitch}]
      while {$edge < $x1 - 1e-6} {
        append pins [format "%sRECT  %.3f %s %.3f %s ;\n" $indent $start $y0 $edge $y1]
        set start $edge
        set edge [expr {$edge + $piece_pitch}]
      }
      append pins [format "%sRECT  %.3f %s %s %s ;\n" $indent $start $y0 $x1 $y1]
      continue
    }
    append pins "$line\n"
  }
  set head [string range $pins 0 end-1]

  set handle [open $views/$level.lef w]
  puts -nonewline $handle "$head$tail"
  close $handle
}
