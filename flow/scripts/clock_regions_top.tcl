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

# Sinks split in halves across their longer side until each group is
# compact
proc compact_groups {members limit span} {
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $members] == 1 || ([llength $members] <= $limit && max($width, $height) <= $span)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [compact_groups [lrange $sorted $half end] $limit $span]]
}

# Split the core clock's sinks into regions, each behind a root buffer at
# its sinks' centroid, kept inside the region. The west strip's registers
# get a tree from the tree builder, under the returned nets. On the rails
# and in the channels the builder clusters no net of under 200 sinks, and
# its leaves there spanned up to 113 um (90 ps of clock-pin slew at TT in
# run 17); those sinks are split into compact groups instead, each driven
# straight from its root.
set group_limit 14
set group_span  24.0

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
    # Clock gates and registers in groups of their own, so that each group
    # is balanced on registers with one path depth below its root
    set members [dict get $sinks $region]
    if {$region eq "west"} {
      set groups [list $members]
    } else {
      set gates {}
      set registers {}
      foreach member $members {
        if {[string match ICG* [[[[lindex $member 0] getInst] getMaster] getName]]} {
          lappend gates $member
        } else {
          lappend registers $member
        }
      }
      set groups {}
      foreach kind [list $gates $registers] {
        if {[llength $kind]} {
          lappend groups {*}[compact_groups $kind $::group_limit [expr {round($::group_span * $dbu)}]]
        }
      }
    }
    set index 0
    foreach members $groups {
      set name [expr {$region eq "west" ? $region : "${region}_$index"}]
      incr index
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
      # Root and leaf buffer side by side. The root's input stays on the
      # rail chain, whose load then does not change as the balance adds
      # delay buffers in front of the leaf: added in front of the roots,
      # they lightened the shared chains and left the groups balanced first
      # up to 48 ps early.
      set root [odb::dbInst_create $block $master region_clock_root_$name]
      $root setLocation $x $y
      $root setPlacementStatus PLACED
      [$root findITerm A] connect $port_net
      set stem [odb::dbNet_create $block region_clock_${name}_stem]
      $stem setSigType CLOCK
      [$root findITerm Y] connect $stem
      set leaf [odb::dbInst_create $block $master region_clock_leaf_$name]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $stem
      set net [odb::dbNet_create $block region_clock_$name]
      $net setSigType CLOCK
      [$leaf findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {$region eq "west"} {
        lappend nets $net
      }
      puts [format "clock_regions: %s region, %d sinks, root at (%.1f, %.1f)" $name \
        [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }

  # The west tree's leaves over compact clusters, and its clock gates' too
  set_cts_config -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 20
  return $nets
}
