# ============================================================================
# eco_masked.tcl: masked-equality gates on the routed slice
# ============================================================================

# Each comparator gets a masked-equality path of its own beside the frozen
# logic. Its hit joins the frozen hit in the gate that drives the hit
# register, gated by the same reset and compare_valid registers as the
# frozen hit, since op 3 never hit before. Every net and register is found
# by query: registers by their RTL names, the selected field's bits by
# their fan-in, spares by their ties.
set start $::env(ECO_START)
set stage_input_db $start/final.odb
set ::clock_tree_built 1
set ::free_test_pins 0
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Spares further than this from a gate's place are left for later changes
set spare_reach [expr {round(15.0 * $dbu)}]

read_spef $start/6_final.spef
puts "eco_masked: start at SS"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Extraction of the routed wires in a session of its own. Extraction
# orders every net's wires again in the database that it reads, and the
# ordered wires lose the router's patches: run 18's ECO, which extracted in
# this session after its last route, wrote 306 patches where the start had
# 48,450, and sign-off then read 13,187 routing findings (min area, corner
# spacing) and 9,490 via enclosure markers all over the slice. The child
# reads a copy of this session's database, so the wires here stay as the
# router wrote them.
proc extract_apart {tag} {
  global level platform
  set copy   build/$level/eco_masked_$tag.odb
  set script build/$level/eco_masked_$tag.extract.tcl
  set spef   build/$level/eco_masked_$tag.spef
  write_db $copy
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  if {[catch {exec openroad -exit -no_init -threads $::threads $script \
                > build/$level/eco_masked_$tag.extract.log 2>@1} message]} {
    error "eco_masked: extraction of $tag failed: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco_masked: extraction of $tag wrote no parasitics"
  }
  read_spef $spef
  file delete $copy
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_leaf {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [llength [input_nets $inst]] == 0}]
}

# Registers and macros that a net depends on, by instance name
proc support {net} {
  global support_of
  set key [$net getName]
  if {[dict exists $support_of $key]} {
    return [dict get $support_of $key]
  }
  set iterm [driver_of $net]
  if {$iterm eq ""} {
    set result [list "port $key"]
  } elseif {[is_leaf [$iterm getInst]]} {
    set result [list [[$iterm getInst] getName]]
  } else {
    set result {}
    foreach input [input_nets [$iterm getInst]] {
      lappend result {*}[support $input]
    }
    set result [lsort -unique $result]
  }
  dict set support_of $key $result
  return $result
}

# Combinational nets in the fan-in of a net, the net included
proc cone_nets {net} {
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set iterm [driver_of $net]
    if {$iterm ne "" && ![is_leaf [$iterm getInst]]} {
      lappend stack {*}[input_nets [$iterm getInst]]
    }
  }
  return [dict values $seen]
}

proc output_pin {net} {
  return [sta::find_pin [[driver_of $net] getName]]
}

proc register_pin {inst} {
  return [sta::find_pin [[$inst findITerm QN] getName]]
}

proc net_of {inst} {
  return [[$inst findITerm QN] getNet]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_location {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Stored register values as case analysis on the QN pins: value 1 stored
# reads 0 at QN
proc store {values} {
  set zeros {}
  set ones {}
  dict for {inst value} $values {
    if {$value} {
      lappend zeros [register_pin $inst]
    } else {
      lappend ones [register_pin $inst]
    }
  }
  if {[llength $zeros]} {
    set_case_analysis 0 $zeros
  }
  if {[llength $ones]} {
    set_case_analysis 1 $ones
  }
}

proc release {values} {
  unset_case_analysis [lmap inst [dict keys $values] {register_pin $inst}]
}

# A gate of the change: the nearest free spare of its master within reach,
# else a new cell at the mean place of its inputs
proc add_gate {master_name inputs output near} {
  global block db spares spare_reach gate_count used_spares new_gates placed_at touched_nets
  set best ""
  set best_distance $spare_reach
  if {[dict exists $spares $master_name]} {
    foreach spare [dict get $spares $master_name] {
      set gap [distance [location_of $spare] $near]
      if {$gap <= $best_distance} {
        set best $spare
        set best_distance $gap
      }
    }
  }
  if {$best ne ""} {
    set inst $best
    dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $best]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend used_spares $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco_masked_[incr gate_count]"]
    $inst setLocation [lindex $near 0] [lindex $near 1]
    $inst setPlacementStatus PLACED
    lappend new_gates $inst
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  dict set placed_at [$output getName] [location_of $inst]
  return $inst
}

# Mean place of the cells that a net drives
proc load_center {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [location_of [$iterm getInst]]
    }
  }
  return [mean_location $points]
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# Place of the cell that drives a net, or of the gate planned for it
proc near_of {net} {
  global placed_at
  if {[dict exists $placed_at [$net getName]]} {
    return [dict get $placed_at [$net getName]]
  }
  return [location_of [[driver_of $net] getInst]]
}

# Two-input gates over a list of nets, NAND and NOR by turns, until one is
# left. The result is inverted when the number of levels is odd.
proc reduce_tree {nets prefix} {
  set level 0
  while {[llength $nets] > 1} {
    set master [expr {$level % 2 == 0 ? "NAND2x1_ASAP7_75t_L" : "NOR2x1_ASAP7_75t_L"}]
    set next {}
    foreach {first second} $nets {
      set output [new_net "${prefix}_tree_${level}_[llength $next]"]
      add_gate $master [list A $first B $second] $output [mean_location [list [near_of $first] [near_of $second]]]
      lappend next $output
    }
    set nets $next
    incr level
  }
  return [list [lindex $nets 0] $level]
}

# ----------------------------------------------------------------------------
# Comparator registers and spare gates
# ----------------------------------------------------------------------------

set compares        [dict create]
set event_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_compare\[(\d+)\]\.u_compare\.(lower|upper|select|op)\[(\d+)\]} $name -> lane pred part bit]} {
    dict set compares "$lane $pred" $part $bit $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.hit_valid\[(\d+)\]} $name -> lane pred]} {
    dict set compares "$lane $pred" hit $inst
  } elseif {[regexp {\.event_data\[(\d+)\]} $name -> bit]} {
    dict lappend event_registers $bit $inst
  }
}
dict for {key parts} $compares {
  foreach {part count} {lower 32 upper 32 select 3 op 3} {
    if {![dict exists $parts $part] || [dict size [dict get $parts $part]] != $count} {
      error "eco_masked: comparator $key lacks registers of $part"
    }
  }
  if {![dict exists $parts hit]} {
    error "eco_masked: comparator $key lacks its hit register"
  }
}
if {[dict size $event_registers] != 256} {
  error "eco_masked: [dict size $event_registers] event register bits found"
}
puts "eco_masked: [dict size $compares] comparators"
if {[dict size $compares] == 0} {
  error "eco_masked: no comparator registers found"
}

# Spares: dont_touch gates with every input on a tie-low net and the output free
set spares [dict create]
set spare_total 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [is_leaf $inst]} {
    continue
  }
  set spare 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set spare 0
    }
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![string match "TIELO*" [[[$driver getInst] getMaster] getName]]} {
        set spare 0
      }
    }
  }
  if {$spare} {
    dict lappend spares [[$inst getMaster] getName] $inst
    incr spare_total
  }
}
puts "eco_masked: $spare_total spare gates"

# ----------------------------------------------------------------------------
# Field bits and gating registers of each comparator
# ----------------------------------------------------------------------------

# Candidates by fan-in: a field bit depends on the comparator's three select
# registers and on the eight event registers of its bit position, nothing else
set support_of [dict create]
set field_candidates [dict create]
set gating [dict create]
set events [dict create]
dict for {key parts} $compares {
  set hit_net [[[dict get $parts hit] findITerm D] getNet]
  set cone [cone_nets $hit_net]

  # Synthesis may merge the lanes' equal event registers, so each
  # comparator's own copies are taken from its fan-in
  set hit_support [support $hit_net]
  dict for {bit insts} $event_registers {
    foreach inst $insts {
      if {[$inst getName] in $hit_support} {
        dict set events $key $bit $inst
      }
    }
  }
  if {[dict size [dict get $events $key]] != 256} {
    error "eco_masked: comparator $key reads [dict size [dict get $events $key]] event register bits"
  }
  set selects [lmap bit {0 1 2} {[dict get $parts select $bit] getName}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set wanted $selects
    for {set field 0} {$field < 8} {incr field} {
      lappend wanted [[dict get $events $key [expr {32 * $field + $bit}]] getName]
    }
    set wanted [lsort $wanted]
    foreach net $cone {
      if {[support $net] eq $wanted} {
        dict lappend field_candidates "$key $bit" $net
      }
    }
    if {![dict exists $field_candidates "$key $bit"]} {
      error "eco_masked: comparator $key has no net of field bit $bit"
    }
  }

  # Registers of the frozen hit that are not the comparator's own: the
  # lane's reset register and compare_valid
  set own [lmap inst [concat [dict values [dict get $parts lower]] [dict values [dict get $parts upper]] \
    [dict values [dict get $parts select]] [dict values [dict get $parts op]] [dict values [dict get $events $key]]] {$inst getName}]
  set others {}
  foreach name $hit_support {
    if {$name ni $own} {
      lappend others $name
    }
  }
  if {[llength $others] != 2} {
    error "eco_masked: comparator $key hit register depends on $others besides its own registers"
  }
  dict set gating $key [lmap name $others {$block findInst $name}]
}

# The field bit is the candidate that follows its event register under two
# selects, with the event bit stored as 1 and as 0
set field_nets [dict create]
set vectors {}
foreach select {0 5} {
  foreach polarity {1 0} {
    set values [dict create]
    dict for {key parts} $compares {
      for {set bit 0} {$bit < 3} {incr bit} {
        dict set values [dict get $parts select $bit] [expr {($select >> $bit) & 1}]
      }
    }
    dict for {key registers} $events {
      dict for {bit inst} $registers {
        dict set values $inst [expr {(($bit / 32) == $select) == $polarity}]
      }
    }
    store $values
    dict for {candidate nets} $field_candidates {
      foreach net $nets {
        dict lappend vectors "$candidate [$net getName]" [sta::pin_sim_logic_value [output_pin $net]]
      }
    }
    release $values
  }
}
dict for {candidate nets} $field_candidates {
  foreach net $nets {
    if {[dict get $vectors "$candidate [$net getName]"] eq {1 0 1 0} && ![dict exists $field_nets $candidate]} {
      dict set field_nets $candidate $net
    }
  }
  if {![dict exists $field_nets $candidate]} {
    error "eco_masked: no net carries field bit $candidate"
  }
}
puts "eco_masked: [dict size $field_nets] field bits found"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Per bit: (field AND upper) XOR NOT lower, which is 1 where the masked
# field equals the lower bound. The registers give NOT upper and NOT lower.
# The tree ANDs the 32 bits, and the last gates take op 3, reset and
# compare_valid before the masked hit joins the frozen one.
remove_fillers
global_route -start_incremental

set gate_count   0
set used_spares  {}
set new_gates    {}
set placed_at    [dict create]
set touched_nets {}
set gained_nets  [dict create]
set hit_pins     {}
dict for {key parts} $compares {
  lassign $key lane pred
  set prefix "eco_masked_${lane}_${pred}"
  set hit [dict get $parts hit]
  set matches {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set field       [dict get $field_nets "$key $bit"]
    # The field bit's frozen net gets one load, a buffer among its frozen
    # loads at the comparator, and the buffer drives the change. The mux
    # that drives a field bit sits up to 55 um from the comparator, so a
    # tap beside the driver ran a second wire of that length per bit.
    # Tapped directly by a gate tens of microns away, one such net reached
    # 89 fF and cost 756 ps (run 10's slice).
    set field_copy  [new_net "${prefix}_field_$bit"]
    set field_near  [load_center $field]
    add_gate BUFx2_ASAP7_75t_L [list A $field] $field_copy $field_near
    set upper_n     [net_of [dict get $parts upper $bit]]
    set lower_n     [net_of [dict get $parts lower $bit]]
    set upper       [new_net "${prefix}_upper_$bit"]
    set masked      [new_net "${prefix}_masked_$bit"]
    set match       [new_net "${prefix}_match_$bit"]
    set near [mean_location [list $field_near [near_of $upper_n] [near_of $lower_n]]]
    add_gate INVx1_ASAP7_75t_L  [list A $upper_n] $upper $near
    add_gate AND2x2_ASAP7_75t_L [list A $field_copy B $upper] $masked $near
    add_gate XOR2x1_ASAP7_75t_L [list A $masked B $lower_n] $match $near
    lappend matches $match
    foreach net [list $upper_n $lower_n] {
      dict set gained_nets [$net getName] $net
    }
  }
  lassign [reduce_tree $matches $prefix] equal_n levels
  if {$levels % 2 == 0} {
    error "eco_masked: tree of $levels levels gives masked equality high, the gating expects it low"
  }

  # op 3 is op[1:0] set and op[2] clear
  set op_n [lmap bit {0 1 2} {net_of [dict get $parts op $bit]}]
  lassign [dict get $gating $key] first_gate second_gate
  set hit_near [location_of $hit]
  set op_low   [new_net "${prefix}_op_low"]
  set op_three [new_net "${prefix}_op_three"]
  set enabled  [new_net "${prefix}_enabled"]
  set blocked  [new_net "${prefix}_blocked"]
  set masked   [new_net "${prefix}_masked_hit"]
  add_gate NOR2x1_ASAP7_75t_L  [list A [lindex $op_n 0] B [lindex $op_n 1]] $op_low $hit_near
  add_gate AND2x2_ASAP7_75t_L  [list A $op_low B [lindex $op_n 2]] $op_three $hit_near
  add_gate NOR2x1_ASAP7_75t_L  [list A [net_of $first_gate] B [net_of $second_gate]] $enabled $hit_near
  add_gate NAND2x1_ASAP7_75t_L [list A $op_three B $enabled] $blocked $hit_near
  foreach net [concat $op_n [list [net_of $first_gate] [net_of $second_gate]]] {
    dict set gained_nets [$net getName] $net
  }

  # The masked hit enters the frozen hit's last gate, an OA21, on B and on
  # its A input with the larger slack, since (A1 + A2 + M)(B + M) equals
  # (A1 + A2)B + M. The comparator's critical A input then meets no new
  # stage: an OR at the D pin cost 32 ps where the start had 11 ps.
  set d_pin      [$hit findITerm D]
  set frozen_hit [$d_pin getNet]
  set frozen     [[driver_of $frozen_hit] getInst]
  set merge      [expr {[string match OA21x* [[$frozen getMaster] getName]] && [llength [$frozen_hit getITerms]] == 2}]
  if {$merge} {
    set slacks [dict create]
    foreach pin {A1 A2 B} {
      dict set slacks $pin [get_property [sta::find_pin [[$frozen findITerm $pin] getName]] slack_max]
    }
    set late  [expr {[dict get $slacks A1] <= [dict get $slacks A2] ? "A1" : "A2"}]
    set early [expr {$late eq "A1" ? "A2" : "A1"}]
    set merge [expr {[dict get $slacks B] > [dict get $slacks $late]}]
  }
  if {$merge} {
    set merge_near [location_of $frozen]
    add_gate NOR2x1_ASAP7_75t_L [list A $equal_n B $blocked] $masked $merge_near
    foreach pin [list $early B] {
      set iterm   [$frozen findITerm $pin]
      set net     [$iterm getNet]
      set merged  [new_net "${prefix}_merge_$pin"]
      $iterm disconnect
      add_gate OR2x2_ASAP7_75t_L [list A $net B $masked] $merged $merge_near
      $iterm connect $merged
      lappend touched_nets $net
    }
    puts "eco_masked: comparator $key merges into [$frozen getName] at $early and B, [format %.1f [dict get $slacks $late]] ps on $late"
  } else {
    add_gate NOR2x1_ASAP7_75t_L [list A $equal_n B $blocked] $masked $hit_near
    set hit_in [new_net "${prefix}_hit"]
    $d_pin disconnect
    add_gate OR2x2_ASAP7_75t_L [list A $frozen_hit B $masked] $hit_in $hit_near
    $d_pin connect $hit_in
    lappend touched_nets $frozen_hit
    puts "eco_masked: comparator $key ORs in at [$hit getName]/D"
  }
  dict set hit_pins $key [sta::find_pin [$d_pin getName]]
}

# A start register whose new loads reach far across the slice, such as
# compare_valid, which feeds every comparator, drives them through one
# buffer placed beside it. Left on its QN, the far lane's gates hung 27 fF
# of new wire on it and saw 496 ps of slew.
set tap_reach [expr {round(20.0 * $dbu)}]
# Only the new gates may be resized. A used spare is a start cell, and a
# spare that repair resized was legalized 6 um away (run 18's first ECO,
# which failed the frozen placement).
set change [dict create]
foreach inst $new_gates {
  dict set change [$inst getName] 1
}
set tap_count 0
dict for {name net} $gained_nets {
  set driver [[driver_of $net] getInst]
  set from   [location_of $driver]
  set loads  {}
  set reach  0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $change [[$iterm getInst] getName]]} {
      lappend loads $iterm
      set reach [expr {max($reach, [distance $from [location_of [$iterm getInst]]])}]
    }
  }
  if {$reach <= $tap_reach} {
    continue
  }
  set tap [new_net "eco_masked_tap_[incr tap_count]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap
  }
  add_gate BUFx4f_ASAP7_75t_L [list A $net] $tap $from
  puts "eco_masked: [$driver getName] drives [llength $loads] new loads up to [format %.1f [expr {double($reach) / $dbu}]] um away through a tap"
}
global_connect
puts "eco_masked: [llength $used_spares] spare gates used, [llength $new_gates] new gates"

# ----------------------------------------------------------------------------
# Function check by simulation
# ----------------------------------------------------------------------------

# Cases of one comparator as {op select field lower upper reset compare_valid}
# with the expected hit. The other event fields hold the field's complement.
set cases {
  {3 2 0x12345678 0x00005678 0x0000ffff 1 1 1}
  {3 2 0x12345679 0x00005678 0x0000ffff 1 1 0}
  {3 6 0xdeadbeef 0x00000001 0x00000000 1 1 0}
  {3 6 0xdeadbeef 0x00000000 0x00000000 1 1 1}
  {3 1 0xcafef00d 0xcafef00d 0xffffffff 1 1 1}
  {3 1 0x8000f00d 0x8000000d 0x0000000f 1 1 0}
  {3 4 0x0000f00d 0x0000000d 0x0000000f 0 1 0}
  {3 4 0x0000f00d 0x0000000d 0x0000000f 1 0 0}
  {1 3 0x00abcdef 0x00abcdef 0x00000000 1 1 1}
  {1 3 0x00abcdef 0x000bcdef 0xffffffff 1 1 0}
  {2 7 0x00000050 0x00000040 0x00000060 1 1 1}
  {7 5 0x00000050 0x00000050 0xffffffff 1 1 0}
}
set failures 0
foreach case $cases {
  lassign $case op select field lower upper reset valid expected
  set values [dict create]
  dict for {key parts} $compares {
    for {set bit 0} {$bit < 32} {incr bit} {
      dict set values [dict get $parts lower $bit] [expr {($lower >> $bit) & 1}]
      dict set values [dict get $parts upper $bit] [expr {($upper >> $bit) & 1}]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
      dict set values [dict get $parts op $bit] [expr {($op >> $bit) & 1}]
      dict set values [dict get $parts select $bit] [expr {($select >> $bit) & 1}]
    }
    for {set bit 0} {$bit < 256} {incr bit} {
      set word [expr {$bit / 32 == $select ? $field : ~$field}]
      dict set values [dict get $events $key $bit] [expr {($word >> ($bit % 32)) & 1}]
    }
    lassign [dict get $gating $key] first_gate second_gate
    dict set values $first_gate [expr {[string match "*rst*" [$first_gate getName]] ? $reset : $valid}]
    dict set values $second_gate [expr {[string match "*rst*" [$second_gate getName]] ? $reset : $valid}]
  }
  store $values
  dict for {key pin} $hit_pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne $expected} {
      puts "eco_masked: comparator $key gives $value for case {$case}"
      incr failures
    }
  }
  release $values
}
if {$failures} {
  error "eco_masked: $failures simulated cases differ from the masked-equality hit"
}
puts "eco_masked: [llength $cases] simulated cases give the expected hit in every comparator"

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# Every start cell is locked while the new gates go to free sites. A site
# of padding on each side of a new gate keeps the pins of the start cells
# beside it reachable for the router.
set new_cells [get_cells [lmap inst $new_gates {$inst getName}]]
set_placement_padding -instances $new_cells -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_gates} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $new_cells -left 0 -right 0
check_placement -verbose

# Every net whose pins changed is taken off its wires by the incremental
# global route at its end and routed again whole, a start net that only
# gained a load included. Each such net therefore gets its new pin beside
# pins it already had, a field bit's tap among its loads and a register's
# tap or gate near the register, so that its new route follows the old one.
set change_nets [dict create]
foreach inst [concat $new_gates $used_spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set change_nets [$net getName] $net
    }
  }
}
foreach net $touched_nets {
  dict set change_nets [$net getName] $net
}
global_route -end_incremental
set unrouted 0
dict for {name net} $change_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_masked: [dict size $change_nets] nets of the change, $unrouted of them left without wires for the detailed router"
write_db build/$level/eco_masked_placed.odb

# A pin left without an access point (DRT-1231, on nets the change never
# touched) stops the router. As in the flow's own ECO, every signal wire
# but the clock tree's is then taken off and routed again from the guides.
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc build/$level/eco_masked_route_drc.rpt]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco_masked: detailed route stopped: $message"
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_masked: $destroyed signal nets routed again from their guides"
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Repair round on the change's own extraction
# ----------------------------------------------------------------------------

# The change is timed on its routed wires. Repair may size the change's
# gates only: every other start cell is kept from it (dont_touch), so that
# none moves or changes, and no net is buffered, since a buffer before a
# kept load (RSZ-3006) or a move on a kept net (ODB-0372) stops the tool.
# Without this round the change on run 10's slice missed setup by
# 1010.8 ps at SS.
extract_apart route
puts "eco_masked: routed, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Only the new gates may be resized. A used spare is a start cell, and a
# spare that repair resized was legalized 6 um away (run 18's first ECO,
# which failed the frozen placement).
set change [dict create]
foreach inst $new_gates {
  dict set change [$inst getName] 1
}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $change [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "eco_masked: repair kept from [llength $kept] start cells"
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_timing -setup -setup_margin 10.0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Cells that repair changed; the others stay locked while those are
# legalized. No wires are taken off here: the incremental global route
# has done so for every net on a changed cell, when the resizer asked it
# for their routes.
set repaired [dict create]
set swapped  0
set held     {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  if {![dict exists $change $name]} {
    incr swapped
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set repaired [$net getName] $net
    }
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added [dict create]
foreach inst $new_gates {
  dict set added [$inst getName] 1
}
set moved 0
dict for {name was} $before {
  if {![dict exists $added $name] && [lindex $was 0] ne [[$block findInst $name] getLocation]} {
    puts "eco_masked: repair moved start cell $name"
    incr moved
  }
}
global_route -end_incremental
set unrouted 0
dict for {name net} $repaired {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_masked: repair changed the cells of [dict size $repaired] nets, $swapped of them start cells and $moved moved; $unrouted nets left without wires for the detailed router"
if {[dict size $repaired]} {
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Threshold swaps on the routed wires
# ----------------------------------------------------------------------------

# Repair sees the nets that it changes only through estimates, and its
# +6.0 ps on run 17's slice came out at -8.5 ps once they were routed. A
# miss left on the extraction of the final wires is taken by threshold
# swaps of the logic cells on the failing paths, start cells included, to
# the SLVT cell of the same function and size. A swap keeps the footprint,
# place and pins of a cell, so the wires and their extraction stay valid.
# The swaps are made on the database directly: the resizer's swap move on
# the routed database had the global router take 44 nets off their wires
# after the last detailed route (run 18's first ECO, 44 opens at sign-off).
extract_apart repair
set worst [sta::worst_slack -max]
puts "eco_masked: routed after repair, [format %.1f $worst] ps"

proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name "_SL" faster]} {
    return ""
  }
  set master [[ord::get_db] findMaster $faster]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set swaps 0
for {set pass 0} {$pass < 20 && [sta::worst_slack -max] < 0.0} {incr pass} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [string match *DFF* [$master getName]]
          || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
        continue
      }
      set faster [slvt_master $inst]
      if {$faster eq ""} {
        continue
      }
      $inst swapMaster $faster
      incr swapped
    }
  }
  if {!$swapped} {
    break
  }
  incr swaps $swapped
}
puts "eco_masked: $swaps threshold swaps, [format %.1f [sta::worst_slack -max]] ps setup and [format %.1f [sta::worst_slack -min]] ps hold"

source flow/scripts/fill.tcl
write_db build/$level/5_3_eco.odb
