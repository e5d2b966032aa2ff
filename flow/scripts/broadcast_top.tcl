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

# The reset synchronizer's flop gates evt_ready on the west edge and
# desc_valid on the east edge (core_rst_n is placed for that, pins.tcl).
# Global placement sets a cell between the flop and a port's gate on the
# straight line between them, across the partitions, and spreading then
# moves it off them to wherever there is room: in run 28's first placement
# the inverter ahead of desc_valid's gate stood in the channel between the
# south slice columns, 40 um west of the flop, and its planned chain ran
# north round the south-east slice and back south round delivery, 172.8 ps
# short at global route. The single-input cells between the flop and each
# gate go back beside the flop, so that the chain starts on the south rail.
set sync_flop [$block findInst {core_synchronized_n$_DFF_P_}]
if {$sync_flop eq "NULL"} {
  error "broadcast: no reset synchronizer flop core_synchronized_n"
}
set gate_cells {}
foreach port {evt_ready desc_valid} {
  # The gate, behind the placer's buffers on the port's net
  set gate [net_driver [[$block findBTerm $port] getNet]]
  while {$gate ne "" && [is_buffer [$gate getInst]]} {
    set gate [net_driver [[[$gate getInst] findITerm A] getNet]]
  }
  if {$gate eq ""} {
    error "broadcast: $port has no driver"
  }
  set found 0
  foreach input [[$gate getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set cells {}
    set upstream [net_driver [$input getNet]]
    while {$upstream ne "" && [$upstream getInst] ne $sync_flop} {
      set inst [$upstream getInst]
      set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
        {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}}] {}]
      if {[llength $inputs] != 1 || [[$inst getMaster] isBlock] || [llength $cells] > 20} {
        set upstream ""
        break
      }
      lappend cells $inst
      set upstream [net_driver [lindex $inputs 0]]
    }
    if {$upstream ne ""} {
      set found 1
      lappend gate_cells {*}$cells
    }
  }
  if {!$found} {
    error "broadcast: $port's gate is not reached from core_synchronized_n"
  }
}
set gate_cells [lsearch -all -inline -not [lmap inst $gate_cells {expr {[$inst getPlacementStatus] eq "FIRM" ? "" : $inst}}] {}]
foreach inst $gate_cells {
  $inst setLocation {*}[$sync_flop getLocation]
}
puts "broadcast: [llength $gate_cells] cells between the reset synchronizer and the port gates set beside it: [lmap inst $gate_cells {$inst getName}]"

# ----------------------------------------------------------------------------
# Scan detours
# ----------------------------------------------------------------------------

# The north slices are mirrored, so their scan pins face the north rail,
# while every scan port stands on the south edge. Straight down, such a
# net crosses two slices with no rows for a repeater (505 ps of slew at SS
# in run 17). Each one goes round by the nearest vertical channel instead,
# with a planned repeater where it turns and at most every 80 um. The
# placer's buffers on it are taken out first.
set detour_spacing [expr {round(80.0 * $dbu)}]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set west_edge  [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_edge  [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set west_right [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box xMin] == $west_edge ? [$box xMax] : 0}}]]
set east_left  [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box xMin] == $west_edge ? 1e12 : [$box xMin]}}]]
set row_low    [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMin] == $south_high ? [$box yMax] : 0}}]]
set row_high   [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] == $south_high ? 1e12 : [$box yMin]}}]]
set delivery_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "delivery"} {
    set delivery_west [[$inst getBBox] xMin]
  }
}
set channels [list \
  [expr {$west_edge - round(3.0 * $dbu)}] \
  [expr {($west_right + $east_left) / 2}] \
  [expr {($east_edge + $delivery_west) / 2}]]
set north_y  [expr {($north_low + [$core yMax]) / 2}]
set middle_y [expr {($row_low + $row_high) / 2}]
set south_y  [expr {([$core yMin] + $south_high) / 2}]

# The pin at the far end of a scan pin's net, past the placer's buffers
proc scan_far_end {iterm} {
  set net [$iterm getNet]
  set buffers {}
  while 1 {
    if {[$iterm isInputSignal]} {
      set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    } else {
      set others [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    }
    set ports [$net getBTerms]
    if {[llength $others] + [llength $ports] != 1} {
      error "broadcast: scan net [$net getName] has [llength $others] cell and [llength $ports] port ends"
    }
    if {[llength $ports]} {
      return [list [lindex $ports 0] $buffers]
    }
    set far [lindex $others 0]
    set inst [$far getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      return [list $far $buffers]
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm [expr {[$iterm isInputSignal] ? "A" : "Y"}]] getNet]
  }
}

proc far_location {far} {
  if {[string match *dbBTerm* $far]} {
    set box [[lindex [$far getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$far getAvgXY] found x y
  return [list $x $y]
}

set scan_pins {}
set detour_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_slice" || [[$inst getBBox] yMin] == $south_high} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {([string match scan_in* $name] || [string match scan_out* $name]) && [$iterm getNet] ne "NULL"} {
      lappend scan_pins $iterm
      lappend detour_buffers {*}[lindex [scan_far_end $iterm] 1]
    }
  }
}
proc take_out_buffers {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
take_out_buffers $detour_buffers

# A scan-out gate stays beside its slice pin, where the north slices'
# test_mode pins draw that net anyway, and the detour runs from its output
# to the port. Moved to the south rail, its test_mode input and its output
# were buffered back across the slices (442 ps at SS in run 18).
set gate_buffers {}
set gate_outputs [dict create]
foreach iterm $scan_pins {
  if {[$iterm isInputSignal]} {
    continue
  }
  set far [lindex [scan_far_end $iterm] 0]
  if {[string match *dbBTerm* $far]} {
    continue
  }
  set gate [$far getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  $gate setLocation $pin_x $north_y
  $gate setPlacementStatus PLACED
  set output ""
  foreach candidate [$gate getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
      set output $candidate
    }
  }
  dict set gate_outputs $iterm $output
  lappend gate_buffers {*}[lindex [scan_far_end $output] 1]
}
take_out_buffers $gate_buffers

# A chain of planned repeaters along a path of corners, from a net; returns
# the last repeater's net
set detour_repeaters {}
proc detour_chain {net corners prefix} {
  set points {}
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} {
      continue
    }
    set steps [expr {int(ceil(double($length) / $::detour_spacing))}]
    for {set step 0} {$step < $steps} {incr step} {
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] \
        [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]]
    }
  }
  lappend points [lindex $corners end]
  foreach point $points {
    set name "${prefix}_[llength $::detour_repeaters]"
    set repeater [odb::dbInst_create [ord::get_db_block] $::repeater_master $name]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    [$repeater findITerm Y] connect $net
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    lappend ::detour_repeaters $repeater
  }
  return $net
}

foreach iterm $scan_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set start $iterm
  if {[dict exists $gate_outputs $iterm]} {
    set start [dict get $gate_outputs $iterm]
  }
  set far [lindex [scan_far_end $start] 0]
  lassign [far_location $far] far_x far_y
  if {$far_y >= $south_high} {
    error "broadcast: scan net [[$start getNet] getName] ends off the south rail"
  }
  set channel [lindex [lsort -integer -index 0 [lmap x $channels {
    list [expr {abs($pin_x - $x) + abs($far_x - $x)}] $x
  }]] 0 1]
  set corners [list [list $pin_x $north_y] [list $channel $north_y] [list $channel $middle_y] \
    [list $channel $south_y] [list $far_x $south_y]]
  if {[$iterm isInputSignal]} {
    set corners [lreverse $corners]
    set load $iterm
  } else {
    set load $far
  }
  set driver_net [$load getNet]
  $load disconnect
  $load connect [detour_chain $driver_net $corners scan_detour]
}

# The scan-out gates' test_mode inputs, a branch of their own from the
# port round by the same channel. Left to the repair's buffer tree, the
# three gates of u_slice1 hung on a buffer in the channel between the
# slice rows, 95 um away across the slice (415 ps at SS, run 18b).
proc root_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set test_groups [dict create]
set free_repeaters {}
dict for {pin_iterm output} $gate_outputs {
  set gate [$output getInst]
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne [$pin_iterm getNet]} {
      dict lappend test_groups [[$pin_iterm getInst] getName] $input
    }
  }
}
dict for {slice inputs} $test_groups {
  set root [root_net [[lindex $inputs 0] getNet]]
  set port [lindex [$root getBTerms] 0]
  if {$port eq ""} {
    error "broadcast: the scan-out gates of $slice take no port's net"
  }
  lassign [far_location $port] port_x port_y
  set gate_x [expr {round([tcl::mathfunc::max {*}[lmap input $inputs {lindex [$input getAvgXY] 1}]])}]
  set channel [lindex [lsort -integer -index 0 [lmap x $channels {
    list [expr {abs($gate_x - $x) + abs($port_x - $x)}] $x
  }]] 0 1]
  set corners [list [list $port_x $south_y] [list $channel $south_y] [list $channel $middle_y] \
    [list $channel $north_y] [list $gate_x $north_y]]
  set first [llength $detour_repeaters]
  set branch [detour_chain $root $corners test_detour]
  lappend free_repeaters [lindex $detour_repeaters $first]
  foreach input $inputs {
    $input disconnect
    $input connect $branch
  }
}
global_connect

# Each test_mode branch's first repeater is left free to the repair, since
# it loads the port's net, and the repair stops where it must buffer a net
# in front of a kept load (RSZ-3006 on test_mode, run 25)
set detour_repeaters [lmap repeater $detour_repeaters {
  expr {$repeater in $free_repeaters ? [continue] : $repeater}
}]
foreach repeater $detour_repeaters {
  $repeater setDoNotTouch 1
}
lappend repeaters {*}$detour_repeaters
puts "broadcast: [llength $detour_buffers] placement buffers taken off [llength $scan_pins] north slice scan nets, [llength $detour_repeaters] detour repeaters, [dict size $test_groups] test_mode branches"

# Port buffers here, where the repair below sees their nets on placement
# estimates. Added in the ECO (run 15), the net from the old driver to the
# new buffer kept no parasitics there, and a 470 um scan-out wire went
# unbuffered to 1,418 ps of slew. Wires over 150 um get repeaters: the
# placement estimates passed that one at 74 fF, which its routed wires
# turned into over four times the 320 ps limit.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20

# ----------------------------------------------------------------------------
# Hops round a partition
# ----------------------------------------------------------------------------

# The placer and the repair above buffer a long wire on the straight line
# from its driver to its loads. Where a partition stands across every
# monotone way between two of them, the router takes the wire round by a
# channel, far longer than the repair timed it: in run 19 the credit
# return from u_tap3 ran about 240 um between two repair buffers on either
# side of u_slice2 (374.6 ps of slew at SS against 320), and 18 other
# nets of that placement had 120 to 215 um to go round (up to 279 ps).
# Each driver and group of its loads that a partition separates so, with
# over 120 um on the shortest way round, gets a planned repeater chain
# along that way: along its rail or channel to the nearest channel across
# the partition's row or column, through it, and along the far side.
set hop_limit [expr {round(120.0 * $dbu)}]
# Only the partitions count: they obstruct M1 to M6, while wires cross
# the event FIFO's register files (M1 to M4) above them.
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} {
      lappend macro_boxes [$inst getBBox]
      break
    }
  }
}
set macro_corners [lmap box $macro_boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set bands [list $south_y $middle_y $north_y]

# The macro that lies across every monotone way between two points, with
# v when one point is above it and one below, h when they stand on either
# side of it, or an empty list when a monotone way is free
proc separation {ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach box $::macro_boxes {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] > $y0 && [$box yMax] < $y1} {
      return [list v $box]
    }
    if {[$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMin] > $x0 && [$box xMax] < $x1} {
      return [list h $box]
    }
  }
  return {}
}

# A way whose straight pieces cross no macro
proc way_is_free {corners} {
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set xl [expr {min($x0, $x1)}]
    set xh [expr {max($x0, $x1)}]
    set yl [expr {min($y0, $y1)}]
    set yh [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
      if {$xh > [$box xMin] && $xl < [$box xMax] && $yh > [$box yMin] && $yl < [$box yMax]} {
        return 0
      }
    }
  }
  return 1
}

# The shortest free way round the macro, as its length and corners: by
# a channel or rail, or close past one of the macro's own ends (the event
# FIFO's register files stand alone in the west strip). An empty list
# when no way is free.
proc way_round {ax ay bx by kind box} {
  set margin [expr {round(2.0 * $::dbu)}]
  set best {}
  if {$kind eq "v"} {
    set lines [concat $::channels [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]]
  } else {
    set lines [concat $::bands [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]]
  }
  foreach line $lines {
    if {$kind eq "v"} {
      set length [expr {abs($ax - $line) + abs($bx - $line) + abs($ay - $by)}]
      set corners [list [list $ax $ay] [list $line $ay] [list $line $by] [list $bx $by]]
    } else {
      set length [expr {abs($ay - $line) + abs($by - $line) + abs($ax - $bx)}]
      set corners [list [list $ax $ay] [list $ax $line] [list $bx $line] [list $bx $by]]
    }
    if {[way_is_free $corners] && ($best eq {} || $length < [lindex $best 0])} {
      set best [list $length $corners]
    }
  }
  return $best
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    return [far_location $term]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# Called by place.tcl after the placement's last repair: in run 19 the
# repair in place.tcl made most of these hops, after this script. Returns
# the new repeaters.
proc plan_hops {} {
  global block dbu hop_limit detour_repeaters
  set hop_chains 0
  set hop_unplanned 0
  set hop_start [llength $detour_repeaters]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [term_location $driver] ax ay

    # Loads that a macro separates from the driver, grouped by kind and side
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [term_location $iterm] bx by
      lassign [separation $ax $ay $bx $by] kind box
      if {$kind ne ""} {
        set side [expr {$kind eq "v" ? $by > $ay : $bx > $ax}]
        dict lappend groups [list $kind $side [$box xMin] [$box yMin]] [list $iterm $bx $by $box]
      }
    }
    dict for {key loads} $groups {
      set count [llength $loads]
      set bx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]] / $count)}]
      set by [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]]] / $count)}]
      set way [way_round $ax $ay $bx $by [lindex $key 0] [lindex $loads 0 3]]
      if {$way eq {}} {
        puts "hops: WARNING no free way round a macro for net [$net getName] from ([expr {$ax / double($dbu)}], [expr {$ay / double($dbu)}]); left to the repair"
        incr hop_unplanned
        continue
      }
      lassign $way length corners
      if {$length <= $hop_limit} {
        continue
      }
      set end [detour_chain $net $corners hop_detour]
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $end
      }
      incr hop_chains
      puts "hops: [$net getName] round by [expr {$length / double($dbu)}] um to $count loads"
    }
  }
  set hop_repeaters [lrange $detour_repeaters $hop_start end]
  global_connect
  foreach repeater $hop_repeaters {
    $repeater setDoNotTouch 1
  }
  puts "hops: $hop_chains hops round a partition, [llength $hop_repeaters] repeaters, $hop_unplanned with no free way"
  return $hop_repeaters
}

# Every driver-to-load pair of the top's signal nets, with the partitions,
# for hop_report.py. A pair is planned when its net is one of a planned
# repeater's own.
proc write_hop_listing {path repeaters} {
  global block dbu
  set planned [dict create]
  foreach repeater $repeaters {
    foreach iterm [$repeater getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        dict set planned [[$iterm getNet] getName] 1
      }
    }
  }
  set scale [expr {1.0 / $dbu}]
  set handle [open $path w]
  set partitions 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$corners in $::macro_corners} {
      puts $handle [format "partition %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] * $scale}] \
        [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
      incr partitions
    }
  }
  set hops 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [net_driver $net]
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set kind [expr {[dict exists $planned [$net getName]] ? "planned" : "open"}]
    lassign [term_location $driver] ax ay
    foreach load $loads {
      lassign [term_location $load] bx by
      puts $handle [format "hop %s %s %s %s %.3f %.3f %.3f %.3f" $kind [$net getName] [term_name $driver] \
        [term_name $load] [expr {$ax * $scale}] [expr {$ay * $scale}] [expr {$bx * $scale}] [expr {$by * $scale}]]
      incr hops
    }
  }
  puts $handle "end $partitions $hops"
  close $handle
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}
