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

# The clock ports' driver. OpenSTA times a port from its SDC driving cell
# wherever one is set, even after set_drive, and a model counts that
# cell's delay into every arc and clock tree path: on run 28's delivery a
# BUFx4 on core_clk made the clock-to-output of match_credit 40.8 ps longer
# at SS and 14.8 ps longer at FF, and the latest clock tree path 257.0
# against 216.2 ps at SS. CLOCK_DRIVE=sdc (the default) keeps it: the
# views that the top is laid out and balanced on were written so. The
# hand-off views are written with CLOCK_DRIVE=ideal, where the SDC's
# set_driving_cell leaves out the clock ports, and are timing models only.
set clock_drive [expr {[info exists ::env(CLOCK_DRIVE)] ? $::env(CLOCK_DRIVE) : "sdc"}]
if {$clock_drive ni {sdc ideal}} {
  error "abstract: CLOCK_DRIVE must be sdc or ideal, not $clock_drive"
}
if {$clock_drive eq "ideal"} {
  rename set_driving_cell ::abstract_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    if {![llength $clock_ports]} {
      error "abstract: set_driving_cell before any clock is created"
    }
    set kept [lmap port [lindex $args end] {
      expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
    }]
    if {[llength $kept]} {
      ::abstract_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
}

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

# A drive of 0 on the clock port, which leaves the SDC's driving cell in
# place where there is one (above)
set_drive 0 [get_ports core_clk]

set corner_name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$corner_name $views/${level}_$corner_name.lib
# The obstruction covers the whole outline on each layer in use, so that the
# LEF of the built tree and of the routed partition are the same: the top
# is laid out on the first and finished on the second.
if {$corner eq "SS" && $clock_drive eq "sdc"} {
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
