# ============================================================================
# route_fix_top.tcl: route violations at the power grid, pins moved clear
# ============================================================================

# Run by make after eco.tcl at the top, on the ECO's database. A violation
# between a signal wire and a power via stack that the ECO's reroutes repeat
# exactly comes from a pin under the stack, which the router can reach only
# past its landing pad (run 25: an M3 end-of-line spacing of scan enable
# net1341 against a VSS V2-to-M7 stack at x = 46.2 um, through three passes).
# The cell of that pin moves along its row until the pin is clear of every
# power via, and its nets are routed again.

set stage_input_db build/$::env(LEVEL)/5_3_eco.odb
set ::clock_tree_built 1
set ::free_test_pins 0
source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The last routed round's violations, from the reports written since the
# stage's stamp
set reports [lsort -dictionary [glob -nocomplain build/$level/5_route_report/route_drc_eco*.rpt]]
set reports [lmap report $reports {
  expr {[file mtime $report] >= [file mtime build/$level/eco.stamp] ? $report : [continue]}
}]
if {![llength $reports]} {
  error "route_fix_top: no route violation report of this ECO stage"
}
set report [lindex $reports end]
set handle [open $report]
set text [read $handle]
close $handle
set count [regexp -all {violation type:} $text]
set entries [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
if {[llength $entries] != 6 * $count} {
  error "route_fix_top: $report: [expr {[llength $entries] / 6}] boxes for $count violations"
}
puts "route_fix_top: $count violations in $report"
if {$count == 0} {
  puts "route_fix_top: nothing to move"
  exit
}

# Power via stacks, to keep pins clear of. The rails' own M1-to-M2 via
# arrays run the length of a row and are left out.
set power_vias {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMax] - [$box xMin] < $dbu} {
        lappend power_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc overlaps {box x0 y0 x1 y1 gap} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 + $gap && $x1 > $bx0 - $gap && $y0 < $by1 + $gap && $y1 > $by0 - $gap}]
}

# The pin of each violation's signal net nearest to it, where the other
# source is a power net; any other violation is left to sign-off
remove_fillers
set moves {}
foreach {all sources x0 y0 x1 y1} $entries {
  set names [regexp -all -inline {net:(\S+)} $sources]
  set signals [lmap {all name} $names {expr {$name in {VDD VSS} ? [continue] : $name}}]
  set powers  [lmap {all name} $names {expr {$name in {VDD VSS} ? $name : [continue]}}]
  if {![llength $powers] || [llength $signals] != 1} {
    puts "route_fix_top: violation at ($x0, $y0) between $sources is not at the power grid, left as it is"
    continue
  }
  set net [$block findNet [lindex $signals 0]]
  if {$net eq "NULL"} {
    error "route_fix_top: no net [lindex $signals 0]"
  }
  set vx0 [expr {round($x0 * $dbu)}]
  set vy0 [expr {round($y0 * $dbu)}]
  set vx1 [expr {round($x1 * $dbu)}]
  set vy1 [expr {round($y1 * $dbu)}]
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      continue
    }
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - $vx1, $vx0 - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $vy1, $vy0 - [$box yMax]))}]
    set distance [expr {$dx + $dy}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst $iterm]
    }
  }
  if {$nearest eq "" || [lindex $nearest 0] > $dbu} {
    error "route_fix_top: no pin of [$net getName] within a micron of the violation at ($x0, $y0)"
  }
  lassign $nearest distance inst iterm
  puts [format "route_fix_top: %s/%s of %s is %.3f um from the violation at (%s, %s)" [$inst getName] \
    [[$iterm getMTerm] getName] [$net getName] [expr {double($distance) / $dbu}] $x0 $y0]
  dict set moves [$inst getName] [list $inst $iterm]
}
if {![dict size $moves]} {
  error "route_fix_top: no movable pin near the power grid violations"
}

# Each cell to the nearest free place in its row where the pin is clear
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round(0.1 * $dbu)}]
global_route -start_incremental
set moved_nets {}
dict for {name entry} $moves {
  lassign $entry inst iterm
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set pin [$iterm getBBox]
  set reach [expr {301 * $step + $width}]

  # Cells and power vias within reach along the row
  set cells {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other ne $inst && [overlaps [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] \
          [expr {$x - $reach}] $y [expr {$x + $reach}] [expr {$y + $height}] 0]} {
      lappend cells [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
  }
  set vias [lmap via $power_vias {
    expr {[overlaps $via [expr {$x - $reach}] $y [expr {$x + $reach}] [expr {$y + $height}] $gap] ? $via : [continue]}
  }]

  set placed 0
  for {set k 1} {$k <= 300 && !$placed} {incr k} {
    foreach sign {1 -1} {
      set shift [expr {$sign * $k * $step}]
      set nx [expr {$x + $shift}]
      set clear 1
      foreach via $vias {
        if {[overlaps $via [expr {[$pin xMin] + $shift}] [$pin yMin] [expr {[$pin xMax] + $shift}] [$pin yMax] $gap]} {
          set clear 0
          break
        }
      }
      foreach cell $cells {
        if {!$clear} {
          break
        }
        if {[overlaps $cell [expr {$nx + 1}] [expr {$y + 1}] [expr {$nx + $width - 1}] [expr {$y + $height - 1}] 0]} {
          set clear 0
        }
      }
      if {$clear} {
        $inst setLocation $nx $y
        set placed 1
        puts [format "route_fix_top: %s moved %.3f um, pin %s clear of the power vias" $name \
          [expr {double($shift) / $dbu}] [[$iterm getMTerm] getName]]
        break
      }
    }
  }
  if {!$placed} {
    error "route_fix_top: no free place for $name within 300 sites"
  }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend moved_nets $net
    }
  }
}
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose

# Route again and hold the result to zero violations
set drc build/$level/5_route_report/route_drc_fix.rpt
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $drc
set handle [open $drc]
set left [regexp -all {violation type:} [read $handle]]
close $handle
if {$left} {
  error "route_fix_top: $left route violations left, see $drc"
}
puts "route_fix_top: [dict size $moves] cells moved, [llength $moved_nets] nets routed again, no violations left"

source flow/scripts/fill.tcl
write_db build/$level/5_3_eco.odb
