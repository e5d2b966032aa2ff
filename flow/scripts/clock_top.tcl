# ============================================================================
# clock_top.tcl: partition clock trunk and latency balance at the top
# ============================================================================

# Sourced by cts.tcl at the top, after the tree of the top's own registers
# is built, with the partitions' clock pins in partition_clock_pins.

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set step_cell     BUFx4_ASAP7_75t_R
set tolerance     10.0
set arrival_scene ""
source flow/scripts/clock_balance_top.tcl

# Insertion delay inside a partition, from its view's clock tree path
proc partition_insertion {master} {
  foreach lib $::block_libs {
    if {![string match */${master}_* $lib]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "clock_top: no clock tree path in the view of $master"
}

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# Each register file's clock pins leave the register leaf that the tree
# stage hung them on for a buffer of their own beside them, driven from
# that leaf's parent. Their 50 fF on a leaf of the west tree slowed its
# registers' clocks to 89 ps at TT.
set sram_leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set sram_leaves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in {match_slice delivery}} {
    continue
  }
  set clock_iterms [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
  }]
  if {![llength $clock_iterms]} {
    continue
  }
  set leaf [[lindex $clock_iterms 0] getNet]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $clock_iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clkbuf_sram_$sram_leaves
  set buffer [odb::dbInst_create $block $sram_leaf_master $name]
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$sram_leaves]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $clock_iterms]}] [expr {$sum_y / [llength $clock_iterms]}]
  $buffer setPlacementStatus PLACED
  incr sram_leaves
  puts "clock_top: [$inst getName] on $name, level with [$leaf_driver getName]"
}

# ----------------------------------------------------------------------------
# Far register clock pins
# ----------------------------------------------------------------------------

# A register clock pin over 50 um from the buffer that drives it gets a
# buffer of its own beside it, on the same net. The tree stage hung
# u_tap0.source_valid 66 um from a branch buffer of the west tree, and
# that wire gave it 59.0 ps of slew at TT (run 21) against sign-off's 60.
set far_limit  [expr {round(50.0 * $dbu)}]
set far_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {![$iterm isInputSignal] || [$master isBlock] || [string match BUF* $name] || [string match INV* $name]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far_pins [list $iterm $x $y [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
    }
  }
}
set far_leaves 0
foreach entry $far_pins {
  lassign $entry iterm x y distance
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $far_master clkbuf_far_$far_leaves]
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block clknet_far_$far_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr far_leaves
  puts [format "clock_top: %s/%s %.1f um from its driver on %s, on clkbuf_far_%d" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $distance [$net getName] [expr {$far_leaves - 1}]]
}

# ----------------------------------------------------------------------------
# Trunk to the partitions
# ----------------------------------------------------------------------------

# A root buffer amid the five clock pins, and a buffer beside each pin
proc place_new {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The register regions' root pins, before the trunk joins the port's net
set port_net [[$block findBTerm core_clk] getNet]
set root_iterms {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_iterms $iterm
  }
}

# A root buffer just inside the core above the clock pin. From it, each
# partition has a branch of its own: repeaters along the broadcast rails and
# the channel between the slice columns, where no block stands, and a last
# buffer beside the partition's pin, which the balance below delays. A
# single net to all five pins read 304 ps at the north slices' pins, and
# repeaters without the first beside the root 284 ps.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core_box yMin] + round(2.0 * $dbu)}]
set root [place_new partition_clock_root BUFx16f_ASAP7_75t_SL $root_x $root_y]
[$root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block partition_clock_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk

# Rails and the middle channel, from the slices' outlines
set slice_boxes {}
foreach entry $partition_clock_pins {
  lassign $entry iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "match_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set south_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
set west_right [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box xMin] == $west_edge ? [$box xMax] : 0}}]]
set east_left  [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box xMin] == $west_edge ? 1e12 : [$box xMin]}}]]
set south_rail [expr {([$core_box yMin] + $south_top) / 2}]
set north_rail [expr {($north_top + [$core_box yMax]) / 2}]
set middle_x   [expr {($west_right + $east_left) / 2}]
set west_x     [expr {$west_edge - round(3.0 * $dbu)}]

# Repeater spacing: about the optimum for a BUFx12f driving M5 (19 ohm
# and 0.17 fF a micron) at the slow corner, where a stage takes about
# 20 ps: sqrt(2 x 20 / (0.019 x 0.17)) = 110 um. At 80 um a stage read
# 39 ps, 0.49 ps a micron.
set spacing [expr {round(110.0 * $dbu)}]
# The register region branches share their rail nets with the roots of the
# groups along them, up to a dozen BUFx12f inputs a net, so their repeaters
# stand at half that spacing. At the full spacing such a net is mostly wire
# delay, which does not speed up at FF as the buffers do, and the regions
# on it then spread from the rest of the top's registers at FF.
set region_spacing [expr {$spacing / 2}]

# Points every spacing along a path of corners, from its first corner to
# its last. The first repeater stands beside the root, so that the root
# drives five short stubs rather than a net that spans the die.
proc path_points {corners spacing} {
  set points [list [lrange $corners 0 1]]
  set carry 0
  set count [expr {[llength $corners] / 2}]
  for {set i 1} {$i < $count} {incr i} {
    lassign [lrange $corners [expr {2 * $i - 2}] [expr {2 * $i + 1}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing - $carry}]
    while {$along < $length} {
      set t [expr {double($along) / $length}]
      lappend points [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
      incr along $spacing
    }
    set carry [expr {$length - ($along - $spacing)}]
  }
  lappend points [lrange $corners end-1 end]
  return $points
}

proc path_length {corners} {
  set length 0
  set count [expr {[llength $corners] / 2}]
  for {set i 1} {$i < $count} {incr i} {
    lassign [lrange $corners [expr {2 * $i - 2}] [expr {2 * $i + 1}]] x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set partition_buffers {}
foreach entry $partition_clock_pins {
  lassign $entry iterm
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set step [expr {round(3.0 * $dbu)}]
  # Beside the pin, just outside the partition's edge; where that edge is
  # the core's (delivery spans its height), west of the partition
  set south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
  set end_x $x
  set end_y [expr {$south ? [$box yMin] - $step : [$box yMax] + $step}]
  if {$end_y < [$core_box yMin] + $step || $end_y > [$core_box yMax] - $step} {
    set end_x [expr {[$box xMin] - $step}]
    set end_y [expr {$south ? [$core_box yMin] + $step : [$core_box yMax] - $step}]
  }
  # South pins along the south rail; north pins up the middle channel or
  # the west strip, whichever is shorter, and along the north rail
  if {$end_y < $south_top} {
    set corners [list $root_x $root_y $root_x $south_rail $end_x $south_rail $end_x $end_y]
  } else {
    set corners [list $root_x $root_y $middle_x $root_y $middle_x $north_rail $end_x $north_rail $end_x $end_y]
    set west [list $root_x $root_y $root_x $south_rail $west_x $south_rail $west_x $north_rail \
      $end_x $north_rail $end_x $end_y]
    if {[path_length $west] < [path_length $corners]} {
      set corners $west
    }
  }
  set points [path_points $corners $spacing]
  set driver $trunk
  set index 0
  foreach point [lrange $points 0 end-1] {
    lassign $point px py
    set repeater [place_new partition_clock_repeater_[$inst getName]_$index BUFx12f_ASAP7_75t_SL $px $py]
    [$repeater findITerm A] connect $driver
    set driver [odb::dbNet_create $block partition_clock_wire_[$inst getName]_$index]
    $driver setSigType CLOCK
    [$repeater findITerm Y] connect $driver
    incr index
  }
  set buffer [place_new partition_clock_[$inst getName] BUFx12f_ASAP7_75t_SL $end_x $end_y]
  [$buffer findITerm A] connect $driver
  set net [odb::dbNet_create $block partition_clock_net_[$inst getName]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend partition_buffers [list $iterm [[$inst getMaster] getName]]
  puts [format "clock_top: %s branch of %.0f um with %d repeaters" [$inst getName] \
    [expr {[path_length $corners] / double($dbu)}] $index]
}

# Branches to the roots of the top's register regions, along the same rails
# and channels. The groups of one rail share the repeaters of their common
# path, so that the rail carries one chain with the groups' roots on it.
set region_roots {}
set shared_repeaters [dict create]
foreach iterm $root_iterms {
  set inst [$iterm getInst]
  set region [string range [$inst getName] [string length region_clock_root_] end]
  set kind [lindex [split $region _] 0]
  lassign [$inst getLocation] x y
  switch $kind {
    north   {set corners [list $root_x $root_y $middle_x $root_y $middle_x $north_rail $x $north_rail $x $y]}
    middle  {set corners [list $root_x $root_y $middle_x $root_y $middle_x $y $x $y]}
    default {set corners [list $root_x $root_y $root_x $south_rail $x $south_rail $x $y]}
  }
  $iterm disconnect
  set driver $trunk
  set index 0
  foreach point [lrange [path_points $corners $region_spacing] 0 end-1] {
    lassign $point px py
    set key "$px,$py,[$driver getName]"
    if {[dict exists $shared_repeaters $key]} {
      set driver [dict get $shared_repeaters $key]
      incr index
      continue
    }
    set repeater [place_new region_clock_repeater_${region}_$index BUFx12f_ASAP7_75t_SL $px $py]
    [$repeater findITerm A] connect $driver
    set driver [odb::dbNet_create $block region_clock_wire_${region}_$index]
    $driver setSigType CLOCK
    [$repeater findITerm Y] connect $driver
    dict set shared_repeaters $key $driver
    incr index
  }
  $iterm connect $driver
  lappend region_roots [list $iterm $region]
  puts [format "clock_top: %s register region branch of %.0f um with %d repeaters" $region \
    [expr {[path_length $corners] / double($dbu)}] $index]
}
puts "clock_top: [dict size $shared_repeaters] register region repeaters"

detailed_placement -max_displacement {160 80}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every register of the chip is clocked at one total: a partition's pin
# arrival plus its inside insertion delay, or a top register's arrival.
# Delay buffers go in front of the early side until it is within a step.
set core_clock_pins {}
foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]} {
    continue
  }
  if {$master eq "match_slice" || $master eq "delivery"} {
    continue
  }
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(core_clk \^\)} $text]} {
    lappend core_clock_pins $pin
  }
}

# Registers by region
set region_clock_pins {}
foreach pin $core_clock_pins {
  set region [clock_region_of [sta::sta_to_db_pin $pin]]
  if {$region ne ""} {
    dict lappend region_clock_pins $region $pin
  }
}

proc region_arrival {region} {
  return [mean_arrival [dict get $::region_clock_pins $region]]
}

proc partition_total {pin master} {
  return [expr {[clock_arrival $pin] + [partition_insertion $master]}]
}

proc delay_in_front {pins name} {
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::step_cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pins \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name
  estimate_parasitics -placement
}

# A step that leaves a branch further from the target is taken back: one
# step adds 20 to 30 ps, which carried rail groups up to 23 ps past it
proc take_back {pin} {
  set output [[sta::sta_to_db_pin $pin] getNet]
  foreach other [$output getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
    }
  }
  set input [[$inst findITerm A] getNet]
  foreach other [$output getITerms] {
    if {[$other getInst] ne $inst} {
      $other disconnect
      $other connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set partition_pins [lmap entry $partition_buffers {
  lassign $entry iterm master
  list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $master
}]
set totals [lmap entry $partition_pins {partition_total {*}$entry}]
set region_roots [lmap entry $region_roots {
  expr {[dict exists $region_clock_pins [lindex $entry 1]] ? $entry : [continue]}
}]
set region_means [lmap entry $region_roots {region_arrival [lindex $entry 1]}]
set target [tcl::mathfunc::max {*}$totals {*}$region_means]
puts [format "clock_top: partition totals %s, register regions %s, target %.1f ps" \
  [lmap total $totals {format %.1f $total}] [lmap mean $region_means {format %.1f $mean}] $target]

# Each register region: delay in front of its leaf
foreach entry $region_roots {
  set region [lindex $entry 1]
  set steps [balance_in_front [get_pins region_clock_leaf_$region/A] [list region_arrival $region] $target 40 \
    region_clock_delay_$region]
  puts [format "clock_top: %s register region %d delay buffers, mean arrival %.1f ps" $region $steps \
    [region_arrival $region]]
}

# Each partition that is early, in front of its last buffer, which keeps
# driving the partition's pin
foreach entry $partition_pins {
  lassign $entry pin master
  set name [get_name [$pin instance]]
  set steps [balance_in_front [get_pins partition_clock_$name/A] [list partition_total $pin $master] $target 40 \
    partition_clock_delay_$name]
  puts [format "clock_top: %s %d delay buffers, total %.1f ps" $name $steps [partition_total $pin $master]]
}

# Each clock gate whose registers are early
lassign [balance_gates $core_clock_pins $target 40 gate_clock_delay] gates steps low high
puts [format "clock_top: %d clock gates, %d delay buffers, register means %.1f to %.1f ps" $gates $steps $low $high]

# Root delay to the neighbours' arrival
lassign [balance_root $core_clock_pins 20 core_clock_root_delay] steps mean
puts [format "clock_top: %d root delay buffers, register mean %.1f ps against %.1f ps" $steps $mean $neighbour_arrival]
detailed_placement -max_displacement {160 80}
