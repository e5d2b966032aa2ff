# ============================================================================
# floorplan_top.tcl: top outline, partitions, rails and power to M9
# ============================================================================

# Sourced by floorplan.tcl after the netlist is read and scan flops swapped

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set top_area   0.0
set fifo_area  0.0
set slices     {}
set fifos      {}
set delivery   ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getName] {
    match_slice       { lappend slices $inst }
    delivery          { set delivery $inst }
    fakeregfile_64x64 { lappend fifos $inst; set fifo_area [expr {$fifo_area + $area}] }
    default           { set top_area [expr {$top_area + $area}] }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set slices [lsort -command $by_name $slices]
set fifos  [lsort -command $by_name $fifos]

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
lassign [size_of $delivery] delivery_width delivery_height
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Delivery spans the core's height. The two slice rows and the channel
# between them leave two broadcast rails, north and south. The die is
# twice as wide as it is high, and the west strip takes the width that
# the slice columns, channels and delivery leave. It is widened, at the
# cost of the ratio, only if the top's own logic and the FIFO need more.
set grid_x   0.432
set grid_y   2.16
set margin_x [expr {3 * $grid_x}]
set margin_y $grid_y

set core_height [expr {round($delivery_height / $grid_y) * $grid_y}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set rail_height [expr {($core_height - 2 * $slice_height - $channel) / 2}]
set rails_area  [expr {2 * $rail_height * (2 * $slice_width + $channel)}]
set needed_area [expr {$top_area / $utilization + $fifo_area}]
set strip_least [expr {max($fifo_width + 2 * $channel, ($needed_area - $rails_area) / $core_height)}]
set core_width  [expr {floor((2 * $die_height - 2 * $margin_x) / $grid_x + 1e-6) * $grid_x}]
# A strip of rows east of delivery holds the buffers of the descriptor
# ports on the east edge. With delivery flush against the core's edge,
# those buffers stood west of it, and the router took the port nets across
# delivery (14 shorts at desc_valid).
set east_gap    [expr {12 * $grid_x}]
set strip_width [expr {$core_width - 3 * $channel - 2 * $slice_width - $delivery_width - $east_gap}]
if {$strip_width < $strip_least} {
  set strip_width [expr {ceil($strip_least / $grid_x) * $grid_x}]
  set core_width  [expr {ceil(($strip_width + 3 * $channel + 2 * $slice_width + $delivery_width + $east_gap) / $grid_x) * $grid_x}]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: top logic %.1f um2, rails %.2f um high, west strip %.2f um wide" \
  $top_area $rail_height $strip_width]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions and FIFO
# ----------------------------------------------------------------------------

proc place_block {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Delivery at the east edge, full height, short of it by the port strip,
# and the slice columns west of it; gaps round down to the grid so that no
# channel exceeds its width.
# Slices 0 and 1 form the north row (MX, pins facing the north rail),
# slices 2 and 3 the south row (R0, pins facing the south rail).
set core_left   $margin_x
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set delivery_x  [expr {floor(($margin_x + $core_width - $delivery_width - $east_gap) / $grid_x) * $grid_x}]

# Supply phase. The top's M7 straps (pdn_top.tcl) come in VSS and VDD pairs
# every 10.8 um, 0.544 um wide and 0.256 um apart, the first VSS strap
# 1.728 um east of the core's edge (pdngen's offset of 2.0 um on M7's
# tracks; pdn_top.tcl stops if a strap stands elsewhere). A partition cuts
# a strap where its macro grid's halo ends across it, leaving a sliver of
# strap with narrow via stacks beside the halo, and its supply
# pin pieces split a strap's V6 array where a piece ends under it. Each
# column therefore moves east on the grid, narrowing the channel west of
# it, until neither a halo edge nor a piece edge comes within 0.1 um of a
# strap; delivery moves west, widening the port strip.
set strap_first [expr {$margin_x + 1.728}]
set strap_pitch 10.8
set strap_width 0.544
set strap_step  [expr {0.544 + 0.256}]
proc cuts_strap {x} {
  set phase [expr {fmod($x - $::strap_first, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  foreach start [list 0.0 $::strap_step $::strap_pitch] {
    if {$phase > $start - 0.1 && $phase < $start + $::strap_width + 0.1} {
      return 1
    }
  }
  return 0
}
# Interior ends of a partition's supply pin pieces, from its LEF
proc piece_edges {inst} {
  set edges {}
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDX] <= [$box getDY]} {
          continue
        }
        foreach x [list [$box xMin] [$box xMax]] {
          if {$x > 0 && $x < [$master getWidth]} {
            lappend edges [expr {$x / double($::dbu)}]
          }
        }
      }
    }
  }
  return [lsort -real -unique $edges]
}
proc phase_clear {inst x} {
  lassign [size_of $inst] width
  if {[cuts_strap [expr {$x - $::macro_halo}]] || [cuts_strap [expr {$x + $width + $::macro_halo}]]} {
    return 0
  }
  foreach edge [piece_edges $inst] {
    if {[cuts_strap [expr {$x + $edge}]]} {
      return 0
    }
  }
  return 1
}
proc in_phase {inst x step} {
  set start $x
  while {![phase_clear $inst $x]} {
    set x [expr {$x + $step}]
    if {abs($x - $start) > $::strap_pitch} {
      error "floorplan: no position of [$inst getName] near $start um keeps the supply phase"
    }
  }
  return $x
}
set delivery_x  [in_phase $delivery $delivery_x [expr {-$grid_x}]]
set east_x      [expr {ceil(($delivery_x - $channel - $slice_width) / $grid_x) * $grid_x}]
set east_x      [in_phase [lindex $slices 1] $east_x $grid_x]
set west_x      [expr {ceil(($east_x - $channel - $slice_width) / $grid_x) * $grid_x}]
set west_x      [in_phase [lindex $slices 0] $west_x $grid_x]
set south_y     [on_grid [expr {$core_bottom + $rail_height}] $grid_y]
set north_y     [expr {$south_y + $slice_height + floor($channel / $grid_y) * $grid_y}]
place_block $delivery $delivery_x $core_bottom R0
place_block [lindex $slices 0] $west_x $north_y MX
place_block [lindex $slices 1] $east_x $north_y MX
place_block [lindex $slices 2] $west_x $south_y R0
place_block [lindex $slices 3] $east_x $south_y R0
puts [format "floorplan: west strip %.3f um, channels %.3f, %.3f and %.3f um, rails %.3f and %.3f um" \
  [expr {$west_x - $core_left}] [expr {$east_x - $west_x - $slice_width}] \
  [expr {$delivery_x - $east_x - $slice_width}] [expr {$north_y - $south_y - $slice_height}] \
  [expr {$south_y - $core_bottom}] [expr {$core_top - $north_y - $slice_height}]]

# Event FIFO stacked mid-height in the west strip, pins facing the event pins
set fifo_x [on_grid [expr {$core_left + $channel}] $grid_x]
set fifo_y [on_grid [expr {$core_bottom + ($core_height - [llength $fifos] * $fifo_height) / 2}] $grid_y]
foreach inst $fifos {
  place_block $inst $fifo_x $fifo_y R0
  set fifo_y [expr {$fifo_y + [on_grid $fifo_height $grid_y]}]
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

foreach inst [concat $slices [list $delivery] $fifos] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channels between partitions hold no top logic. Left open, the one
# between the slice rows took the broadcast source and the host's staging
# registers, midway between the two rails' taps, and their buses then
# crossed the slices, where the top has M7 alone and only north to south:
# global routing ended with 39,564 overflowing edges. With that channel
# closed, the placer moved them into the channel between the slice columns.
# The blockages are soft, so that the global placer leaves the channels
# empty while the clock trunk's repeaters and repair buffers may still be
# legalized there (a hard one left the buffers nowhere to go, DPL-0036).
proc soft_blockage {x0 y0 x1 y1} {
  set keep_out [odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $keep_out setSoft
}
foreach x [list $west_x $east_x] {
  soft_blockage $x [expr {$south_y + $slice_height}] [expr {$x + $slice_width}] $north_y
}
soft_blockage [expr {$west_x + $slice_width}] $south_y $east_x [expr {$north_y + $slice_height}]
soft_blockage [expr {$east_x + $slice_width}] $south_y $delivery_x [expr {$north_y + $slice_height}]
# The port strip east of delivery is for the descriptor ports' buffers
# only. Left open, it took the register bus relay's request registers
# (delivery_cfg_wdata, run 15), whose clock and scan-enable nets then ran
# round delivery from the west: 510 ps of clock-pin slew and 821 ps on the
# scan enables.
soft_blockage [expr {$delivery_x + $delivery_width}] $core_bottom \
  [expr {$margin_x + $core_width}] $core_top

# ----------------------------------------------------------------------------
# Register bus relay
# ----------------------------------------------------------------------------

# The relay has a host end and a delivery end, a cycle between them each
# way. Left to the placer, the host end's answer registers stood midway
# (host_cfg_rdata at x = 246 um, run 15), the host's read multiplexer went
# with them, and the path from the host's request to its read-hold register
# crossed the north rail twice: -85.4 ps at SS after the ECO's first round.
# Each end is held in rows beside its neighbour through global placement,
# and released for legalization and repair (broadcast_top.tcl). The host
# end goes where the host bridge settled in run 15 (its cells' centroid at
# 58.3, 132.0 um: 14 um west and 15 um north of the north-west slice's
# south-west corner); the delivery end goes into the channel west of
# delivery, level with delivery's register bus pins.
proc relay_registers {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match {*DFF*} $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return [lsort -command $::by_name $found]
}

# Rows of held cells from (x_lo, y_low) upwards, each row filled to x_hi
proc hold_in_rows {insts x_lo x_hi y_low} {
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double($::dbu)}]
  set row_height [expr {[$site getHeight] / double($::dbu)}]
  set x_lo [expr {ceil($x_lo / $site_width) * $site_width}]
  set y [expr {$::core_bottom + ceil(($y_low - $::core_bottom) / $row_height) * $row_height}]
  set x $x_lo
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    if {$x + $width > $x_hi} {
      set x $x_lo
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  return [expr {$y + $row_height}]
}

set relay_host     [relay_registers [dict get $relay_ends host]]
set relay_delivery [relay_registers [dict get $relay_ends delivery]]
if {![llength $relay_host] || ![llength $relay_delivery]} {
  error "floorplan: relay registers not found ([llength $relay_host] host end, [llength $relay_delivery] delivery end)"
}
set host_x_hi [expr {$west_x - $macro_halo}]
set host_top  [hold_in_rows $relay_host [expr {$host_x_hi - 14.0}] $host_x_hi [expr {$north_y + 13.0}]]

set pin_sum 0.0
set pin_count 0
foreach iterm [$delivery getITerms] {
  if {[string match cfg_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
if {$pin_count == 0} {
  error "floorplan: delivery has no cfg_* pins"
}
set delivery_x_lo [expr {$east_x + $slice_width + $macro_halo}]
set delivery_top  [hold_in_rows $relay_delivery $delivery_x_lo [expr {$delivery_x - $macro_halo}] \
  [expr {$pin_sum / $pin_count - 2.0}]]
puts [format "floorplan: relay host end %d registers below y = %.2f um, delivery end %d below y = %.2f um" \
  [llength $relay_host] $host_top [llength $relay_delivery] $delivery_top]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/$level/pins.tcl
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.192

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/scripts/pdn_top.tcl

write_db build/$level/2_floorplan.odb
