# ============================================================================
# clock_top_eco.tcl: partition clock balance again on the routed views
# ============================================================================

# Sourced by eco.tcl at the top, with the routed wires' parasitics read.
# The tree stage balanced the branches on the partitions' early views (their
# built trees on placement parasitics). Here the delay buffers of that
# balance are taken out, and every branch is brought again to the latest one
# at the slow corner, a partition by its pin arrival plus its routed view's
# mean insertion delay and a register region by its registers' mean arrival.

set step_cell     BUFx4_ASAP7_75t_R
set tolerance     10.0
set arrival_scene slow
source flow/scripts/clock_balance_top.tcl

# Mean insertion delay inside a partition, from its routed slow view: the
# middle of its shortest and longest clock tree paths, which compares with
# the top registers' mean arrival. Balanced on the longest path, the top's
# registers came out 75 ps later than the slices' mean in flat timing.
proc view_insertion {master} {
  set lib build/$master/views/${master}_slow.lib
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock_top_eco: no $kind clock tree path in $lib"
    }
    set path($kind) $value
  }
  return [expr {($path(min) + $path(max)) / 2.0}]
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
source flow/scripts/clock_regions_top.tcl
set region_pins {}
foreach pin $register_pins {
  set region [clock_region_of [sta::sta_to_db_pin $pin]]
  if {$region ne ""} {
    dict lappend region_pins $region $pin
  }
}
if {![dict size $region_pins]} {
  error "clock_top_eco: no register is clocked from a region root"
}

proc region_mean {region} {
  return [mean_arrival [dict get $::region_pins $region]]
}

proc partition_total {pin} {
  set master [get_property [$pin instance] ref_name]
  return [expr {[clock_arrival $pin] + [view_insertion $master]}]
}

# A delay buffer in front of some load pins, beside the first of them
proc delay_in_front {pins name} {
  set net [get_nets -of_objects [lindex $pins 0]]
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::step_cell -net $net -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
}

# A step that leaves a branch further from the target is taken back, since
# one delay buffer in front of a partition's pin can add 50 ps. The step's
# buffer is the driver of the load pin's net, whose routes are taken off.
proc take_back {pin} {
  set output [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The tree stage's delay buffers in front of a pin, taken out, so that the
# balance starts from the bare branches and can also go down
proc strip_delays {pin pattern} {
  set count 0
  while {1} {
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![string match $pattern $driver]} {
      return $count
    }
    take_back $pin
    incr count
  }
}

set regions [lsort [dict keys $region_pins]]
# Partition delays stand in front of the branch's last buffer, which keeps
# driving the partition's pin: a delay cell there drove it at 85 ps of slew
proc last_buffer_input {pin} {
  return [get_pins partition_clock_[get_name [$pin instance]]/A]
}

foreach pin $partition_pins {
  puts [format "clock_top_eco: %s %d delay buffers of the tree stage taken out" \
    [get_name [$pin instance]] [strip_delays [last_buffer_input $pin] partition_clock_*delay_*]]
}
foreach region $regions {
  puts [format "clock_top_eco: %s register region %d delay buffers of the tree stage taken out" \
    $region [strip_delays [get_pins region_clock_leaf_$region/A] region_clock_delay_*]]
}
puts [format "clock_top_eco: %d root delay buffers of the tree stage taken out" \
  [strip_delays [get_pins partition_clock_root/A] core_clock_root_delay_*]]

set totals [lmap pin $partition_pins {partition_total $pin}]
set means [lmap region $regions {region_mean $region}]
set target [tcl::mathfunc::max {*}$totals {*}$means]
puts [format "clock_top_eco: partition totals %s, register regions %s %s, target %.1f ps" \
  [lmap total $totals {format %.1f $total}] $regions [lmap mean $means {format %.1f $mean}] $target]

foreach pin $partition_pins {
  set name [get_name [$pin instance]]
  set steps [balance_in_front [last_buffer_input $pin] [list partition_total $pin] $target 20 \
    partition_clock_eco_delay_$name]
  puts [format "clock_top_eco: %s %d delay buffers added, total %.1f ps" $name $steps [partition_total $pin]]
}

# Each register region: in front of its leaf
foreach region $regions {
  set steps [balance_in_front [get_pins region_clock_leaf_$region/A] [list region_mean $region] $target 20 \
    region_clock_eco_delay_$region]
  puts [format "clock_top_eco: %s register region %d delay buffers added, mean %.1f ps" $region $steps \
    [region_mean $region]]
}

# Each clock gate whose registers are early, as the tree stage did
lassign [balance_gates $register_pins $target 20 gate_clock_eco_delay] gates steps low high
puts [format "clock_top_eco: %d clock gates, %d delay buffers added, register means %.1f to %.1f ps" \
  $gates $steps $low $high]

# Root delay to the neighbours' arrival, on the routed wires
lassign [balance_root $register_pins 20 core_clock_root_eco_delay] steps mean
puts [format "clock_top_eco: %d root delay buffers added, register mean %.1f ps against %.1f ps" \
  $steps $mean $neighbour_arrival]
