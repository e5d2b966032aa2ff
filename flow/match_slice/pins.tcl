# ============================================================================
# pins.tcl: match slice pins on the outer (south) edge
# ============================================================================

# Every pin faces the rail between the slice and the die edge. The north
# row takes the same block mirrored (MX), so its pins face north.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend names [$bterm getName]
}
set_io_pin_constraint -region bottom:* -pin_names $names
