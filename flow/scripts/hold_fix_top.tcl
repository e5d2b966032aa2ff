# ============================================================================
# hold_fix_top.tcl: hold of partition outputs into the top's registers
# ============================================================================

# Run by make after route_fix_top.tcl at the top, on the ECO's database.
# The top times a partition from its timing view. At FF the view gives a
# partition output's clock-to-output about 10 ps above the flat path, and
# it takes no derate on the partition's own tree and cells. Run 28's flat
# timing read delivery's cfg_rdata into the register bus relay 3.8 ps short
# of hold at FF, where the ECO had left every endpoint at 16 ps or more in
# its own timing: 19.8 ps between them. A register data pin whose worst
# hold path starts at a partition therefore gets a delay cell up to a
# margin of its own (block_hold_margin), where setup keeps the ECO's setup
# margin, and the new cells are placed and routed here.
#
# The cell goes on the hold path's load pin nearest the register whose
# setup has room for it: the register's data pin, or a gate input further
# back on the path. The relay register far_credit takes its data through an
# AND gate with the synchronous reset, whose path from the reset register
# leaves its data pin under the setup margin; its hold path from delivery's
# match_credit comes in on the gate's other input (flat hold -0.1 ps at FF
# in run 28, with the cell left out for want of setup room).

source flow/scripts/settings.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl

define_corners slow typical fast
foreach {name lib_corner} {slow SS typical TT fast FF} {
  set corner $lib_corner
  set block_libs {}
  source flow/$level/config.tcl
  foreach lib [concat [set libs_$lib_corner] $macro_libs $block_libs] {
    read_liberty -corner $name $lib
  }
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_db build/$level/5_3_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach pattern $dont_use_cells {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set block_hold_margin 28.0
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 10.0}]

# The ECO's extraction of its last routed round, which is this database
# unless route_fix_top.tcl moved a cell off a power via (whose nets then
# keep the round's parasitics here), at every corner, in the functional mode with the test pins
# free as the ECO times them. An extraction here dropped the wires'
# patches, and the detailed route below then began with 428,051
# violations and crashed.
set spefs [lsort -dictionary [glob -nocomplain build/$level/5_3_eco_round*.spef]]
set spefs [lmap spef $spefs {
  expr {[file mtime $spef] >= [file mtime build/$level/5_route.odb] ? $spef : [continue]}
}]
if {![llength $spefs]} {
  error "hold_fix_top: no extraction of this ECO stage's rounds"
}
set spef [lindex $spefs end]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::free_test_pins 1
foreach name {slow typical fast} {
  read_spef -corner $name $spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Endpoints under the margin whose worst hold path starts at a partition,
# each with the load pins of its hold path at the top, nearest first
set partitions {match_slice delivery}
set short {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $block_hold_margin} {
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set start [get_property $path startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if {$cell eq "" || [get_property $cell ref_name] ni $partitions} {
    continue
  }
  set loads {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set point_cell [get_cells -quiet -of_objects $point_pin]
    if {$point_cell ne "" && [get_property $point_cell ref_name] ni $partitions
        && [get_property $point_pin direction] eq "input"} {
      set loads [linsert $loads 0 $point_pin]
    }
  }
  if {![llength $loads]} {
    error "hold_fix_top: no load pin on the hold path to [get_full_name $pin]"
  }
  lappend short [list $pin $loads]
}
puts "hold_fix_top: [llength $short] register pins from a partition under $block_hold_margin ps of hold"
if {![llength $short]} {
  exit
}

# A delay cell before one load pin, grown a size at a time while hold is
# short and setup through that pin keeps the margin
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_*]
set ladder [lmap size {1 2 3 4} {lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_L] 0}]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Takes the new cell out again and puts the load back on its net
proc take_out {cell load} {
  set inst [sta::sta_to_db_inst $cell]
  set old_net [[$inst findITerm A] getNet]
  set new_net [[$inst findITerm Y] getNet]
  set iterm [sta::sta_to_db_pin $load]
  $iterm disconnect
  $iterm connect $old_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

set count 0
set sizes {0 0 0 0}
set over 0
foreach entry $short {
  lassign $entry pin loads
  set from [get_property $pin slack_min]
  if {$from >= $block_hold_margin} {
    puts [format "hold_fix_top: %s %.1f ps after the cells before it" [get_full_name $pin] $from]
    continue
  }
  set placed 0
  foreach load $loads {
    if {[get_property $load slack_max] < $setup_margin} {
      continue
    }
    set name hold_block_$count
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $load -buffer_name $name -net_name ${name}_net
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
    if {[get_property $load slack_max] < $setup_margin} {
      # Even the smallest cell costs the setup margin here
      take_out $cell $load
      continue
    }
    set size 0
    while {[get_property $pin slack_min] < $block_hold_margin && $size < 3} {
      replace_cell $cell [lindex $ladder [expr {$size + 1}]]
      if {[get_property $load slack_max] < $setup_margin} {
        replace_cell $cell [lindex $ladder $size]
        break
      }
      incr size
    }
    lset sizes $size [expr {[lindex $sizes $size] + 1}]
    puts [format "hold_fix_top: %s %.1f to %.1f ps (%s before %s)" [get_full_name $pin] $from \
      [get_property $pin slack_min] [get_property $cell ref_name] [get_full_name $load]]
    incr count
    set placed 1
    break
  }
  if {!$placed} {
    puts [format "hold_fix_top: %s %.1f ps, no setup room for a delay cell on its hold path" [get_full_name $pin] $from]
    incr over
  }
}
set_dont_use [get_lib_cells */HB*xp67_*]
puts "hold_fix_top: $count delay cells (HB1 to HB4: $sizes), $over pins without setup room for one"

# Only the new cells move, with a site free on each side
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [get_cells [lmap inst $new_cells {string map {[ \\[ ] \\]} [$inst getName]}]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement {160 80}
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Their nets routed again, to no violation
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc build/$level/5_route_report/route_drc_hold.rpt
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $drc
set handle [open $drc]
set left [regexp -all {violation type:} [read $handle]]
close $handle
if {$left} {
  error "hold_fix_top: $left route violations left, see $drc"
}
puts "hold_fix_top: [llength $new_cells] cells placed, [dict size $nets] nets routed again, no violations left"

source flow/scripts/fill.tcl
write_db build/$level/5_3_eco.odb
