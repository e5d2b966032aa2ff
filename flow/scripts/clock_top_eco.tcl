# ============================================================================
# clock_top_eco.tcl: partition clock balance again on the routed views
# ============================================================================

# Sourced by eco.tcl at the top, with the routed wires' parasitics read.
# The tree stage balanced each partition's branch against the insertion
# delay of the partition's early view (its built tree on placement
# parasitics). The routed partition's view gives another figure, so every
# branch that is now early gets delay buffers in front of its pin, and the
# top's registers get them ahead of their tree, until all are within a
# step of the latest at the slow corner.

set step_cell BUFx4_ASAP7_75t_R
set tolerance 10.0

# Late rising arrival of a pin at the slow corner, in ps
proc slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock_top_eco: no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Insertion delay inside a partition, from its routed slow view
proc view_insertion {master} {
  set lib build/$master/views/${master}_slow.lib
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
    error "clock_top_eco: no clock tree path in $lib"
  }
  return $value
}

# Partition clock pins and the top's own core_clk register clock pins
set partition_pins {}
set register_pins {}
foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "match_slice" || $master eq "delivery"} {
    if {[get_property $pin lib_pin_name] eq "core_clk"} {
      lappend partition_pins $pin
    }
    continue
  }
  if {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]} {
    continue
  }
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(core_clk \^\)} $text]} {
    lappend register_pins $pin
  }
}
if {[llength $partition_pins] != 5 || [llength $register_pins] == 0} {
  error "clock_top_eco: found [llength $partition_pins] partition clock pins and [llength $register_pins] registers"
}
set register_sample [lmap {pin s1 s2 s3 s4 s5 s6 s7} $register_pins {set pin}]

proc register_mean {} {
  set sum 0.0
  foreach pin $::register_sample {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  return [expr {$sum / [llength $::register_sample]}]
}

proc partition_total {pin} {
  set master [get_property [$pin instance] ref_name]
  return [expr {[slow_arrival $pin] + [view_insertion $master]}]
}

# A delay buffer in front of some load pins, beside the first of them
proc delay_in_front {pins name} {
  set net [get_nets -of_objects [lindex $pins 0]]
  set iterm [[ord::get_db_block] findITerm [get_full_name [lindex $pins 0]]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::step_cell -net $net -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
}

set totals [lmap pin $partition_pins {partition_total $pin}]
set target [tcl::mathfunc::max {*}$totals [register_mean]]
puts [format "clock_top_eco: partition totals %s, registers %.1f, target %.1f ps" \
  [lmap total $totals {format %.1f $total}] [register_mean] $target]

foreach pin $partition_pins {
  set name [get_name [$pin instance]]
  set index 0
  while {[partition_total $pin] < $target - $tolerance && $index < 20} {
    delay_in_front [list $pin] partition_clock_eco_delay_${name}_$index
    incr index
  }
  puts [format "clock_top_eco: %s %d delay buffers added, total %.1f ps" $name $index [partition_total $pin]]
}

# The top's registers: ahead of the tree, on the port's net, beside the
# loads other than the partitions' root buffer
set port_db_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set port_net [get_nets [$port_db_net getName]]
set tree_pins {}
foreach pin [get_pins -of_objects $port_net -filter "direction==input"] {
  set name [get_full_name $pin]
  if {[string first / $name] > 0 && ![string match partition_clock_root/* $name]} {
    lappend tree_pins $pin
  }
}
set index 0
while {[register_mean] < $target - $tolerance && $index < 20} {
  delay_in_front $tree_pins register_clock_eco_delay_$index
  # The next buffer goes in front of this one, whose name insert_buffer
  # has given a number: it now drives the loads' net
  set net [get_nets -of_objects [lindex $tree_pins 0]]
  set driver [get_full_name [get_pins -of_objects $net -filter "direction==output"]]
  set tree_pins [get_pins [string range $driver 0 [string last / $driver]]A]
  incr index
}
puts [format "clock_top_eco: %d delay buffers ahead of the register tree, mean %.1f ps" $index [register_mean]]
