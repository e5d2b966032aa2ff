# ============================================================================
# cts.tcl: clock tree, SRAM clock pins and repair after it
# ============================================================================

set stage_input_db build/$::env(LEVEL)/3_place.odb
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the clock net for the
# build and are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none

# Each SRAM clock pin on the nearest leaf of the tree that its own clock
# net became, so that a gated SRAM clock stays behind its gate. A leaf is
# a net of that tree with register clock pins on it.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set registers 1
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves [list $driver $net]
    }
  }
  return $leaves
}

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance -1
  foreach leaf [tree_leaves $root] {
    lassign $leaf driver net
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# SDC measures once the tree exists
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc_file

# Tree figures before repair
file mkdir build/$level/4_cts_report
report_clock_skew -setup -digits 1 > build/$level/4_cts_report/skew_tree.txt
report_clock_latency -digits 1 > build/$level/4_cts_report/latency_tree.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > build/$level/4_cts_report/setup_tree.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold keeps 6 ps in hand, since hold inside a partition reads worse in
# flat timing than alone
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6.0

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > build/$level/4_cts_report/skew.txt
report_clock_latency -digits 1 > build/$level/4_cts_report/latency.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db build/$level/4_cts.odb
