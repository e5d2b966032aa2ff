# ============================================================================
# clock_regions_top.tcl: top register clock regions between the partitions
# ============================================================================

# The top's registers lie in the west strip, on the two rails and in the
# channels, with the partitions between them. One tree over all of them
# put its root in the channel between the slice rows and its branches
# across the slices, where the router found no straight path: on global
# routing the registers' arrivals spread over 160 to 180 ps at the slow
# corner. Each region gets a tree of its own, with its root amid its
# registers, and clock_top.tcl feeds the roots along the rails and channels.

# Region of a point, from the slices' outlines
proc clock_region_at {x y} {
  lassign $::clock_region_bounds west_edge west_right east_left east_right south_top north_top
  if {$x < $west_edge} {
    return west
  } elseif {$x > $east_right} {
    return east
  } elseif {$y < $south_top} {
    return south
  } elseif {$y > $north_top} {
    return north
  }
  return middle
}

proc clock_region_bounds {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "match_slice"} {
      lappend boxes [$inst getBBox]
    }
  }
  set west_edge  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set south_top  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set north_top  [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set west_right [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMin] == $west_edge ? [$box xMax] : 0}}]]
  set east_left  [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] == $west_edge ? 1e12 : [$box xMin]}}]]
  set ::clock_region_bounds [list $west_edge $west_right $east_left $east_right $south_top $north_top]
}

# Region root that clocks a pin, found by walking up its clock net through
# buffers and gates; empty when the walk reaches a port first
proc clock_region_of {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match region_clock_root_* $name]} {
      return [string range $name [string length region_clock_root_] end]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Split the core clock's sinks into regions, each behind a root buffer at
# its sinks' centroid, kept inside the region. Returns the region nets.
proc build_clock_regions {block port_net} {
  clock_region_bounds $block
  lassign $::clock_region_bounds west_edge west_right east_left east_right south_top north_top
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {round(2.0 * $dbu)}]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [clock_region_at $x $y] [list $iterm $x $y]
  }
  set nets {}
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  foreach region [lsort [dict keys $sinks]] {
    set members [dict get $sinks $region]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    switch $region {
      west   {set x [expr {min($x, $west_edge - $inset)}]}
      east   {set x [expr {max($x, $east_right + $inset)}]}
      south  {set y [expr {min($y, $south_top - $inset)}]}
      north  {set y [expr {max($y, $north_top + $inset)}]}
      middle {set x [expr {min(max($x, $west_right + $inset), $east_left - $inset)}]}
    }
    set root [odb::dbInst_create $block $master region_clock_root_$region]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    set net [odb::dbNet_create $block region_clock_$region]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets $net
    puts [format "clock_regions: %s region, %d sinks, root at (%.1f, %.1f)" $region \
      [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $nets
}
