# ============================================================================
# clock_balance_top.tcl: mean clock arrivals and delay steps at the top
# ============================================================================

# Sourced by clock_top.tcl and clock_top_eco.tcl, which give the delay
# cell (step_cell), the tolerance, the scene (arrival_scene, empty for the
# only one) and their own delay_in_front and take_back.

# Early and late rising arrival of a clock pin, in ps
proc arrival_range {pin} {
  set scene [expr {$::arrival_scene eq "" ? {} : [list -scene $::arrival_scene]}]
  sta::redirect_string_begin
  report_arrival {*}$scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock_balance_top: no core_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Late arrival
proc clock_arrival {pin} {
  return [lindex [arrival_range $pin] 1]
}

# Midway between early and late, as sign-off measures the mean that the
# port budgets count from
proc middle_arrival {pin} {
  lassign [arrival_range $pin] early late
  return [expr {($early + $late) / 2.0}]
}

proc middle_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [middle_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay steps in front of a pin while the figure that the measure command
# gives is early, at most limit of them. A step that leaves the figure
# further from the target is taken back. Returns the steps kept.
proc balance_in_front {pin measure target limit prefix} {
  set index 0
  while {[set figure [{*}$measure]] < $target - $::tolerance && $index < $limit} {
    delay_in_front [list $pin] ${prefix}_$index
    if {abs([{*}$measure] - $target) > abs($figure - $target)} {
      take_back $pin
      break
    }
    incr index
  }
  return $index
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock gate above a register, through buffers and inverters
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each clock gate whose registers are early, in front of its clock pin,
# since the gates' own subtrees differ by up to 50 ps. Returns the gates,
# the steps and the lowest and highest register means.
proc balance_gates {register_pins target limit prefix} {
  set gate_pins [dict create]
  foreach pin $register_pins {
    set gate [gate_of $pin]
    if {$gate ne ""} {
      dict lappend gate_pins [$gate getName] $pin
    }
  }
  set steps 0
  set number 0
  dict for {gate pins} $gate_pins {
    incr steps [balance_in_front [get_pins $gate/CLK] [list mean_arrival $pins] $target $limit ${prefix}_$number]
    incr number
  }
  set means [lmap pins [dict values $gate_pins] {mean_arrival $pins}]
  return [list [dict size $gate_pins] $steps [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ----------------------------------------------------------------------------
# Neighbour arrival
# ----------------------------------------------------------------------------

# The normalizer and the DMA are clocked 595 ps after the core_clk pin at
# the slow corner, and the port budgets count from that edge. Delay steps
# at the root, common to every sink, bring the registers' mean arrival to
# it, so they add no skew.
set neighbour_arrival 595.0

proc balance_root {register_pins limit prefix} {
  set steps [balance_in_front [get_pins partition_clock_root/A] [list middle_mean $register_pins] \
    $::neighbour_arrival $limit $prefix]
  return [list $steps [middle_mean $register_pins]]
}
