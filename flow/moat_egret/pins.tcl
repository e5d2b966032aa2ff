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
  [port_names fabric_clk] [port_names fabric_rst_n] [port_names scan_*] [port_names test_mode]]

# core_rst_n where its synchronizer's flop reaches both gated ports in
# budget. The flop gates evt_ready (west, 375 ps) and desc_valid (east,
# 470 ps). Left to the pin placer, core_rst_n stood at x = 385 um, the
# synchronizer beside it, and evt_ready missed the neighbours' edge by
# 16.2 ps at SS across 490 um while desc_valid kept 176.6 ps in sign-off
# (run 25). At about 280 um the flop is some 380 um from evt_ready and
# 220 um from desc_valid, which shares the 95 ps between their budgets
# at about 0.55 ps a micron of buffered wire.
set_io_pin_constraint -region bottom:[expr {0.62 * $width}]-[expr {0.64 * $width}] -pin_names core_rst_n

# core_clk below the south-west slice. The slices' clock pins sit at their
# west ends, so from there the trunk reaches the north-west slice up the
# west strip and the north-east one up the channel between the columns,
# each in about 290 um (375 um from below that channel).
set_io_pin_constraint -region bottom:[expr {0.34 * $width}]-[expr {0.35 * $width}] -pin_names core_clk
