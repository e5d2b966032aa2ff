# ============================================================================
# pins.tcl: top pins on the side of each neighbour
# ============================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni {VDD VSS}} {
      lappend names $name
    }
  }
  return $names
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Events, west
set_io_pin_constraint -region left:* -pin_names [port_names evt_*]

# Descriptors, east at mid height
set_io_pin_constraint -region right:[expr {0.3 * $height}]-[expr {0.7 * $height}] \
  -pin_names [port_names desc_*]

# AHB-Lite, north, over the host bridge in the north-west corner
set_io_pin_constraint -region top:0-[expr {0.3 * $width}] -pin_names [port_names ahb_*]

# Clocks, resets and test, south
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [port_names fabric_clk] [port_names *_rst_n] [port_names scan_*] [port_names test_mode]]

# core_clk below the south-west slice. The slices' clock pins sit at their
# west ends, so from there the trunk reaches the north-west slice up the
# west strip and the north-east one up the channel between the columns,
# each in about 290 um (375 um from below that channel).
set_io_pin_constraint -region bottom:[expr {0.34 * $width}]-[expr {0.35 * $width}] -pin_names core_clk
