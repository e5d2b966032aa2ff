# ============================================================================
# pins.tcl: delivery pins by neighbour
# ============================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Matches of slice s are match_valid[s], match_end[s], match_credit[s] and
# match_sub[9s+8:9s]
proc slice_ports {slice} {
  set names {}
  foreach port {match_valid match_end match_credit} {
    lappend names "$port\[$slice\]"
  }
  for {set bit [expr {9 * $slice}]} {$bit < 9 * $slice + 9} {incr bit} {
    lappend names "match_sub\[$bit\]"
  }
  return $names
}

set block  [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set north_low  [expr {0.55 * $height}]
set south_high [expr {0.45 * $height}]

# West edge: north rail (slices 0 and 1, register bus) and south rail
set_io_pin_constraint -region left:$north_low-$height \
  -pin_names [concat [slice_ports 0] [slice_ports 1] [port_names cfg_*]]
set_io_pin_constraint -region left:0-$south_high \
  -pin_names [concat [slice_ports 2] [slice_ports 3]]

# East edge at mid height: descriptors to the host DMA
set_io_pin_constraint -region right:[expr {0.3 * $height}]-[expr {0.7 * $height}] \
  -pin_names [port_names desc_*]

# South edge: clock, reset and test
set_io_pin_constraint -region bottom:* \
  -pin_names [concat core_clk core_rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
