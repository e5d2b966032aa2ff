# ============================================================================
# floorplan.tcl: outline, macros, pins, taps and power grid
# ============================================================================

set stage_input_netlist build/$::env(LEVEL)/1_synth.v
source flow/scripts/load.tcl
source flow/scripts/scan_swap.tcl

# The top has its own outline, partitions and grid
if {$kind eq "top"} {
  source flow/scripts/floorplan_top.tcl
  exit
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Snap a length in um down to a pitch in um
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Areas after scan insertion
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$cell_area / $utilization + $macro_area}]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2, core area %.1f um2" \
  $cell_area $macro_area $core_area]

# Macros by role, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc macro_size {master_name} {
  set master [$::db findMaster $master_name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Rows are 0.27 um; macro corners sit on 0.432 um in x (sites and M5
# tracks) and 2.16 um in y (rows and M4 tracks), so SRAM pins meet tracks.
# The core's corner is on the same grid.
set grid_x   0.432
set grid_y   2.16
set margin_x [expr {3 * $grid_x}]
set margin_y $grid_y

# Width on the grid for a core height. The width is rounded up to the grid,
# unless that starts the level more than a point under its utilization
# (layout_report.tcl holds the start within a point of the target, as
# standard-cell area over the core less its macros); then it is the grid
# step below, which must not start it more than a point over.
set utilization_margin 0.01
proc start_utilization {width height} {
  return [expr {$::cell_area / ($width * $height - $::macro_area)}]
}
proc fit_width {height} {
  set width [expr {ceil($::core_area / $height / $::grid_x) * $::grid_x}]
  if {[start_utilization $width $height] < $::utilization - $::utilization_margin} {
    set width [expr {$width - $::grid_x}]
    if {[start_utilization $width $height] > $::utilization + $::utilization_margin} {
      error [format "floorplan: no width on the %.3f um grid starts within a point of %.0f%%" \
        $::grid_x [expr {100 * $::utilization}]]
    }
  }
  puts [format "floorplan: core width %.3f um starts at %.2f%% utilization" \
    $width [expr {100 * [start_utilization $width $height]}]]
  return $width
}

if {$kind eq "slice"} {
  # As high as the SRAM row over the counter band, as wide as the area
  # needs; the logic columns share what the SRAMs leave of the width
  set tables [macros_of fakeram7_64x256]
  set banks  [macros_of fakeregfile_64x64]
  lassign [macro_size fakeram7_64x256] table_width table_height
  lassign [macro_size fakeregfile_64x64] bank_width bank_height
  set pairs [expr {([llength $tables] + 1) / 2}]
  set core_height [expr {ceil(($table_height + $macro_gap + $bank_height) / $grid_y) * $grid_y}]
  set core_width  [fit_width $core_height]
  set column_width [expr {($core_width - [llength $tables] * $table_width \
    - ($pairs - 1) * $macro_gap) / $pairs}]
  puts [format "floorplan: %d logic columns of %.2f um" $pairs $column_width]
} else {
  set core_height [snap $core_height $grid_y]
  if {[info exists core_width_frozen]} {
    set core_width $core_width_frozen
  } else {
    set core_width [fit_width $core_height]
  }
}
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

proc place_macro_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

if {$kind eq "slice"} {
  # Predicate SRAMs along the inner edge: each pair faces its logic column,
  # the left one mirrored (MY) so that both pin edges border the column
  set table_y [snap [expr {$core_top - $table_height}] $grid_y]
  set x $core_left
  set index 0
  foreach inst $tables {
    if {$index % 2 == 0} {
      place_macro_at $inst [snap $x $grid_x] $table_y MY
      set x [expr {$x + $table_width + $column_width}]
    } else {
      place_macro_at $inst [snap $x $grid_x] $table_y R0
      set x [expr {$x + $table_width + $macro_gap}]
    }
    incr index
  }
  # Right-most SRAM flush with the core edge
  set last [lindex $tables end]
  if {[llength $tables] % 2 == 0} {
    place_macro_at $last [snap [expr {$core_right - $table_width}] $grid_x] $table_y R0
  }

  # Counter banks at the two ends of the band below, pins facing inwards.
  # A bank is as high as the band, so it walls off the band's logic below M5.
  # Placed as a facing pair between the logic columns, the hit queues did
  # not fit between them, and global routing overflowed over the bank that
  # the spilled logic had to cross (154 edges centred on the core, 79
  # between the columns).
  set band_top [expr {$table_y - $macro_gap}]
  set bank_y   [snap [expr {($core_bottom + $band_top - $bank_height) / 2}] $grid_y]
  place_macro_at [lindex $banks 0] [snap $core_left $grid_x] $bank_y MY
  place_macro_at [lindex $banks 1] [snap [expr {$core_right - $bank_width}] $grid_x] $bank_y R0
} else {
  # Bitmap SRAMs against the east edge, pins facing the logic: SRAM 0 north
  set bitmaps [macros_of fakeram_256x128]
  lassign [macro_size fakeram_256x128] bitmap_width bitmap_height
  set bitmap_x [snap [expr {$core_right - $bitmap_width}] $grid_x]
  place_macro_at [lindex $bitmaps 0] $bitmap_x [snap [expr {$core_top - $bitmap_height}] $grid_y] R0
  place_macro_at [lindex $bitmaps 1] $bitmap_x $core_bottom R0
}

# ----------------------------------------------------------------------------
# Rows, taps and macro keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Placement blockage over each macro and its halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_excludes {}
source flow/$level/pins.tcl
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.192 {*}$pin_excludes

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/scripts/pdn.tcl

write_db build/$level/2_floorplan.odb
