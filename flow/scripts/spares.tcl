# ============================================================================
# spares.tcl: spare gates beside the logic columns
# ============================================================================

# Gates only: a dont_touch spare flop would stop the clock tree builder.
# Inputs are tied low, outputs float, and the masked-equality change
# rewires them by metal.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Logic columns: from the east edge of each mirrored predicate SRAM to the
# next SRAM east of it, or to the core edge for an unpaired lane
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set right [$box xMax]
  set right_end [[$block getCoreArea] xMax]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other_box xMin] >= $right && [$other_box yMax] > [$box yMin]} {
      set right_end [expr {min($right_end, [$other_box xMin])}]
    }
  }
  lappend columns [list $right $right_end [$box yMin] [$box yMax]]
}

# Spares in a loose grid down each column; detailed placement legalizes them
set masters [lmap name $spare_masters {$db findMaster $name}]
set tie_master [$db findMaster $tie_low]
set spares {}
set created 0
set index 0
foreach column $columns {
  lassign $column x_low x_high y_low y_high
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$index"]
  set tie_net [odb::dbNet_create $block "spare_tie_net_$index"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {($x_low + $x_high) / 2}] $y_low
  $tie setPlacementStatus PLACED
  lappend spares $tie

  set per_row 8
  set rows [expr {($spares_per_column + $per_row - 1) / $per_row}]
  for {set spare 0} {$spare < $spares_per_column} {incr spare} {
    set master [lindex $masters [expr {$spare % [llength $masters]}]]
    set inst [odb::dbInst_create $block $master "spare_${index}_$spare"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    set column_x [expr {$x_low + ($x_high - $x_low) * (1 + $spare % $per_row) / ($per_row + 1)}]
    set column_y [expr {$y_low + ($y_high - $y_low) * ($spare / $per_row) / $rows}]
    $inst setLocation [expr {round($column_x)}] [expr {round($column_y)}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr created
  }
  incr index
}
# Supplies first: global_connect skips cells marked dont_touch
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spares: $created gates in [llength $columns] columns"
