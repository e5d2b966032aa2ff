# ============================================================================
# broadcast_top.tcl: planned repeaters on the broadcast rails
# ============================================================================

# Sourced by place.tcl at the top, after global placement. Every net that
# leaves the west strip for tap registers on the rails gets a chain of
# repeaters of its own on each rail, at a fixed spacing along the path from
# its driver to the rail and east along it. The repeaters are kept from
# repair, so that later stages cannot take them out for small cells. Their
# nets stay open to the tree stage, which hangs clock gate clones on them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Repeater and spacing
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeater_spacing [expr {round(90.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set strip_east ""
set north_low ""
set south_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {$strip_east eq "" || [$box xMin] < $strip_east} {
    set strip_east [$box xMin]
  }
  if {$north_low eq "" || [$box yMax] > $north_low} {
    set north_low [$box yMax]
  }
  if {$south_high eq "" || [$box yMin] < $south_high} {
    set south_high [$box yMin]
  }
}
set rails [dict create \
  north [list $north_low [$core yMax]] \
  south [list [$core yMin] $south_high]]

proc rail_of {y} {
  foreach name {north south} {
    lassign [dict get $::rails $name] low high
    if {$y >= $low && $y <= $high} {
      return $name
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Broadcast nets
# ----------------------------------------------------------------------------

# A net with a tap register's data pin or a tap gate's enable among its
# loads, which leaves out the scan links between tap registers. The
# timing-driven placer has already buffered most of them with small cells
# where it pleased, so each one's buffers are traced and taken out first.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_tree {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName] $x $y]
      }
    }
  }
  return [list $buffers $loads]
}

set broadcast {}
set placer_buffers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_buffer [$driver getInst]]} {
    continue
  }
  lassign [buffer_tree $net] buffers loads
  set far 0
  foreach load $loads {
    lassign $load name pin x y
    if {([string match {bcast_*} $name] && $pin eq "D") || ([string match {u_tap*.u_tap_gate*} $name] && $pin eq "ENA")} {
      set far 1
    }
  }
  if {$far} {
    lappend broadcast $driver
    lappend placer_buffers {*}[lmap inst $buffers {$inst getName}]
  }
}
# The scan flop has only QN, so most bits leave the source through an
# inverter, which the placer set up to 200 um from its flop. The inverter
# goes back beside the flop, whose buffers to it are taken out too.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach driver $broadcast {
  set inst [$driver getInst]
  if {![string match INV* [[$inst getMaster] getName]]} {
    continue
  }
  set upstream [net_driver [[$inst findITerm A] getNet]]
  while {$upstream ne "" && [is_buffer [$upstream getInst]] && ![[$upstream getInst] isDoNotTouch]} {
    set upstream [net_driver [[[$upstream getInst] findITerm A] getNet]]
  }
  if {$upstream eq "" || [[[$upstream getInst] getMaster] isBlock]} {
    continue
  }
  lassign [buffer_tree [$upstream getNet]] buffers loads
  lappend placer_buffers {*}[lmap buffer $buffers {$buffer getName}]
  $inst setLocation {*}[[$upstream getInst] getLocation]
}

if {[llength $placer_buffers]} {
  remove_buffers {*}[lsort -unique $placer_buffers]
}
puts "broadcast: [llength $placer_buffers] placement buffers taken off [llength $broadcast] nets"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The path runs from the driver up or down to its row on the rail and east
# along it. A load joins the last repeater at or before its own position on
# the path, and loads off the rails stay on the driver's net. Each net has a
# row of its own on each rail, so that one stage's repeaters stand in a
# column across the rail.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_step [expr {round(1.0 * $dbu)}]
set repeaters {}
set index 0
set bit 0
foreach driver $broadcast {
  set net [$driver getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set rail [rail_of $y]
    if {$x <= $strip_east || $rail eq ""} {
      continue
    }
    dict lappend groups $rail [list $iterm $x $y]
  }

  dict for {rail loads} $groups {
    lassign [dict get $rails $rail] low high
    set rows [expr {($high - $low) / $row_height - 4}]
    set rail_y [expr {$low + (2 + $bit % $rows) * $row_height}]
    set shift [expr {($bit / $rows) * $column_step}]
    set rise [expr {abs($rail_y - $driver_y)}]
    set last 0
    set placed {}
    foreach load $loads {
      lassign $load iterm x y
      set position [expr {$rise + max(0, $x - $driver_x)}]
      lappend placed [list $iterm $position]
      set last [expr {max($last, $position)}]
    }
    if {$last < $repeater_spacing / 2} {
      continue
    }
    set stages [expr {$last / $repeater_spacing + 1}]

    # The first repeater beside the driver, the others at each multiple
    # of the spacing along the path
    set nets [list $net]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set distance [expr {($stage - 1) * $repeater_spacing}]
      if {$distance <= $rise} {
        set x [expr {$driver_x + $shift}]
        set y [expr {$driver_y + ($rail_y > $driver_y ? $distance : -$distance)}]
      } else {
        set x [expr {$driver_x + $distance - $rise + $shift}]
        set y $rail_y
      }
      set name "bcast_repeater_${index}"
      incr index
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set out [odb::dbNet_create $block "${name}_out"]
      [$repeater findITerm A] connect [lindex $nets end]
      [$repeater findITerm Y] connect $out
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend nets $out
      lappend repeaters $repeater
    }

    # Loads onto their stage
    foreach entry $placed {
      lassign $entry iterm position
      set stage [expr {min($stages, $position / $repeater_spacing + 1)}]
      $iterm disconnect
      $iterm connect [lindex $nets $stage]
    }
  }
  incr bit
}
# Supplies first: global_connect skips cells marked dont_touch, which left
# every repeater's VDD and VSS open from placement to the ECO (4,766 pins at
# the tree stage of run 16)
global_connect
foreach repeater $repeaters {
  $repeater setDoNotTouch 1
}
puts "broadcast: [llength $broadcast] nets, [llength $repeaters] repeaters at [expr {$repeater_spacing / double($dbu)}] um"

# ----------------------------------------------------------------------------
# Relay ends, port buffers and long wires
# ----------------------------------------------------------------------------

# The register bus relay's ends, held beside their neighbours through
# global placement (floorplan_top.tcl), are legalized and repaired with
# the rest.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern [concat {*}[dict values $relay_ends]] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr released
      break
    }
  }
}
puts "broadcast: $released relay registers released for legalization"

# Port buffers here, where the repair below sees their nets on placement
# estimates. Added in the ECO (run 15), the net from the old driver to the
# new buffer kept no parasitics there, and a 470 um scan-out wire went
# unbuffered to 1,418 ps of slew. Wires over 150 um get repeaters: the
# placement estimates passed that one at 74 fF, which its routed wires
# turned into over four times the 320 ps limit.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20
