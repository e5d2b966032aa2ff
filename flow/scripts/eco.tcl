# ============================================================================
# eco.tcl: port buffers, slew, setup and hold at every corner on the routed level
# ============================================================================

# The stages before time the slow corner only. This one loads all three,
# so that hold is repaired where it binds (the fast corner, and the SRAMs'
# inputs at every corner), and routes the changed nets again. A second
# round then repairs what the new wires cost, on their own extraction, and
# a third follows while the worst hold is under half the margin.
source flow/scripts/settings.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Libraries of every corner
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
read_db build/$level/5_route.odb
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

# Functional mode with the test pins free, so that shift paths and the
# scan enable's own net are repaired too
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::free_test_pins 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set test_pins [get_ports {scan_en test_mode}]

# Hold margin over the SDC's uncertainty. Flat timing reads hold inside a
# partition a few picoseconds worse than the partition alone. A level's
# config.tcl may set eco_hold_margin to take more.
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 8.0}]
# Setup margin of the repairs. It was 5 ps until run 15, whose slice
# sign-off read one scan input 1.0 ps short. A level's config.tcl may set
# eco_setup_margin to take more.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 10.0}]

set route_args [list \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The SDC is read again on the new parasitics, as sign-off reads it after
# extraction: its port budgets count from the registers' mean clock arrival
# at each corner, measured when it is read. Measured with no parasitics,
# the reference register differed from sign-off's, and delivery's run-17
# ECO left two input ports 4.9 ps short of hold at FF that its own timing
# read as met.
proc read_parasitics {spef} {
  global sdc_file
  foreach name {slow typical fast} {
    read_spef -corner $name $spef
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Location and master of every instance, to find what a repair changed
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

# Nets of every new, moved or resized cell, and of cells now gone
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Tie nets with many loads, such as the spare gates' inputs, get one tie
# cell for each group of nearby loads, so that no constant net spans a
# logic column (935 ps of slew on a net of 461 pins). A macro's pins stay
# on the first tie cell's net: split among groups, the SRAM's neighbouring
# pins took vias of different nets side by side, and the slice's first ECO
# round of run 16 ended with V3 to V5 cut-spacing violations along the
# predicate SRAM's pin edge that no router iteration cleared. The split
# net loses its wires, whose branches still reached the pins it gave up.
proc split_tie_nets {limit} {
  set block [ord::get_db_block]
  set made 0
  set kept_ties {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match "TIE*" [$master getName]] && [$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set tie_inst   [$driver getInst]
    set tie_master [$tie_inst getMaster]
    set out_name   [[$driver getMTerm] getName]
    # Row by row, west to east
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set group 0
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      incr group
      set members [lrange $loads $first [expr {$first + $limit - 1}]]
      set name "[$tie_inst getName]_split_$group"
      set tie [odb::dbInst_create $block $tie_master $name]
      set tie_net [odb::dbNet_create $block "[$net getName]_split_$group"]
      [$tie findITerm $out_name] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        # Spares are dont_touch, which bars a new connection
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie_net
        $inst setDoNotTouch $kept
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $tie setPlacementStatus PLACED
      if {[$tie_inst isDoNotTouch]} {
        lappend kept_ties $tie
      }
      incr made
    }
    if {$group > 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Supplies first: global_connect skips cells marked dont_touch
  global_connect
  foreach tie $kept_ties {
    $tie setDoNotTouch 1
  }
  puts "eco: $made tie cells added to split tie nets over $limit loads"
}

# Output ports tied to one constant share the tie net that synthesis made,
# so the partition's layout joins them, and at the top the ports' nets were
# shorted through it (delivery's desc_data[47:44]). Each port but the one
# that names the net gets a tie cell and a net of its own.
proc split_tied_ports {} {
  set block [ord::get_db_block]
  set made 0
  foreach net [$block getNets] {
    set ports [$net getBTerms]
    if {[$net isSpecial] || [llength $ports] < 2} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set out_name [[$driver getMTerm] getName]
    foreach port $ports {
      if {[$port getName] eq [$net getName]} {
        continue
      }
      # Bracketed instance names fit neither the SPEF nor sign-off's power run
      set tie_name "[string map {\[ _ \] {}} [$port getName]]_tie"
      set tie [odb::dbInst_create $block $master $tie_name]
      set tie_net [odb::dbNet_create $block [$port getName]]
      if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block "[$port getName]_tie"]
      }
      [$tie findITerm $out_name] connect $tie_net
      $port disconnect
      $port connect $tie_net
      set box [[lindex [$port getBPins] 0] getBBox]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
      incr made
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  puts "eco: $made tie cells added for output ports that shared a tie net"
}

# Repairs of one round: slew, setup with the test pins held (sign-off
# times func that way; reading the SDC again would set the output loads
# after the parasitics), then hold at every corner with the test pins free.
# Buffer removal stops on nets with detailed wires only, so it is skipped.
# A port whose input buffer feeds both long setup paths and short hold
# paths (delivery's desc_ready, minimum delay -45 ps) is kept from the hold
# repair, which judges a new buffer's setup cost at FF. On the port's net it
# put its delay ahead of every load, and further in on nets shared with
# long paths, and left delivery 164.6 ps short of setup at SS (run 26's
# first ECO). The loads with setup to spare move to a branch net behind a
# buffer, which the repair may delay. Every other net of the port's cone,
# up to the registers, is held through the hold repair, and the endpoints
# it leaves short get a delay cell at the pin below, sized on SS setup.
proc split_port_trunks {ports} {
  set block [ord::get_db_block]
  set held {}
  foreach name $ports {
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $loads] != 1} {
      error "eco: port $name drives [llength $loads] pins, not one input buffer"
    }
    set trunk_net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    set trunk [get_nets [string map {[ \\[ ] \\]} [$trunk_net getName]]]
    set spare {}
    set branch ""
    if {![$trunk_net isDoNotTouch]} {
      foreach pin [get_pins -of_objects $trunk -filter "direction==input"] {
        if {[get_property $pin slack_max] >= 150.0} {
          lappend spare $pin
        }
      }
      if {[llength $spare]} {
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] -load_pins $spare \
          -buffer_name ${name}_branch -net_name ${name}_branch_net
        set branch [$block findNet [get_full_name [get_nets -of_objects [lindex $spare 0]]]]
      }
      $trunk_net setDoNotTouch 1
    }

    # Cone of the trunk up to the registers, less the branch
    set queue [list $trunk_net]
    set seen [dict create [$trunk_net getName] 1]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          lappend queue $next
          if {$next ne $branch && ![$next isDoNotTouch]} {
            $next setDoNotTouch 1
            lappend held $next
          }
        }
      }
    }
    puts "eco: port $name keeps [$trunk_net getName] and [llength $held] nets of its cone from hold repair, [llength $spare] loads moved to a branch"
  }
  return $held
}

proc repair_round {round before} {
  global test_pins hold_margin setup_margin
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  unset_case_analysis $test_pins
  set held {}
  if {[info exists ::eco_split_ports]} {
    set held [split_port_trunks $::eco_split_ports]
  }
  # The slice asked for over 5,700 hold buffers on its first routed
  # tree; the cap keeps a congested level routable, and sign-off reports
  # what it leaves.
  unset_dont_use [get_lib_cells */HB*xp67_*]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15} message]} {
    puts "eco: round $round hold repair stopped at its buffer limit: $message"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Endpoints that the repair leaves short (RSZ-0064, delivery's port
  # registers behind their input buffers) get a delay cell in front of the
  # pin where setup can afford it. Register data pins are read one by one,
  # as an enumeration of hold paths after the repair crashed the timer.
  set short {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < 0.0 && [get_property $pin slack_max] >= 60.0} {
      lappend short $pin
    }
  }
  # Each gets the smallest delay cell, grown a size at a time while hold
  # is short and setup keeps the margin. A fixed HB4xp67 cost a scan input
  # behind a slow input buffer 155 ps at SS, and its setup ended 1.0 ps
  # short at sign-off (run 15).
  set ladder [lmap size {1 2 3 4} {lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_L] 0}]
  set mended 0
  set sizes {0 0 0 0}
  set still_short 0
  foreach pin $short {
    set name hold_mend_${round}_$mended
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin -buffer_name $name -net_name ${name}_net
    # The buffer's name gets a number appended: find it as the pin's driver
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set size 0
    while {[get_property $pin slack_min] < $hold_margin && $size < 3} {
      replace_cell $cell [lindex $ladder [expr {$size + 1}]]
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $cell [lindex $ladder $size]
        break
      }
      incr size
    }
    lset sizes $size [expr {[lindex $sizes $size] + 1}]
    if {[get_property $pin slack_min] < 0.0} {
      incr still_short
    }
    incr mended
  }
  puts "eco: round $round mended $mended hold endpoints with a delay cell (HB1 to HB4: $sizes), $still_short still short"
  # The delay cells are for hold only. Left free, the next round's slew
  # repair took HB1xp67 as a repeater: the top's run-17 ECO ended with 783 ps
  # of slew and 38.5 fF on such cells driving 24 um wires (wire7707).
  set_dont_use [get_lib_cells */HB*xp67_*]

  # Only new and resized cells move. A routed neighbour that the legalizer
  # shifts keeps its wires but can lose its pins' access points. New cells
  # keep a site free on each side: abutting a routed cell, a new buffer took
  # the access point of its neighbour's pin (DRT-1231 on the same scan
  # input at every restart of the slice's run-16 ECO route).
  set locked {}
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $before $name]} {
      lappend new_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict get $before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $new_cells]} {
    set new_cells [get_cells [lmap name $new_cells {string map {[ \\[ ] \\]} $name}]]
    set_placement_padding -instances $new_cells -left 1 -right 1
  }
  detailed_placement -max_displacement {160 80}
  if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: round $round legalized [llength $new_cells] new cells with a site on each side, [llength $locked] unchanged cells held"
  check_placement -verbose
}

proc report_round {label} {
  global test_pins
  puts "eco: $label"
  set_case_analysis 0 $test_pins
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis $test_pins
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Detailed route of what lost its wires. The router can stop on a pin
# without an access point (DRT-1231) whose net the repair never touched.
# That pin's cell then has every net taken off its wires, and the route
# starts again, up to a limit. A route that ends with violations has the
# signal nets named in them taken off their wires and routed again, up to
# three times: the top's first round (run 15) kept the same 87 violations,
# most of them M3 shorts to the grid's via stacks, through its last 20 of
# 64 iterations. The router's limit stays at 64 iterations: at 24 it ran
# only its optimization iterations, and the slice's and the top's first
# rounds of run 16 stood at 132 and 1,740 violations from the fourth to the
# last, where at 64 the router turns to its guide and stubborn-tile
# iterations once the count stalls. Each pass keeps its violation report.
proc drc_report {file} {
  if {![file exists $file]} {
    error "eco: no route violation report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all {violation type:} $text]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      dict set names $name 1
    }
  }
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  set boxes [lmap {all x0 y0 x1 y1} $boxes {list $x0 $y0 $x1 $y1}]
  if {[llength $boxes] != $count} {
    error "eco: $file: [llength $boxes] boxes for $count violations"
  }
  return [list $count [dict keys $names] $boxes]
}

# Signal nets of every cell within a halo of a violation. A violation that
# a reroute of its own nets repeats exactly (the slice's 65 of run 16, three
# passes) is boxed in by wires of nets that it does not name. Macros, clock
# nets and nets of over 16 pins keep their wires.
proc nets_near {boxes halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set areas [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
      [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]
  }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getITermCount] <= 16} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}

proc route_again {round} {
  global route_args level
  set block [ord::get_db_block]
  set log build/$level/5_route_report/route_eco$round.log
  set drc build/$level/5_route_report/route_drc_eco$round.rpt
  set args [concat $route_args [list -output_drc $drc]]
  set access_attempts 0
  set violation_passes 0
  while {1} {
    file delete $log $drc
    if {[catch {tee -file $log [list detailed_route {*}$args]} message]} {
      set handle [open $log]
      set text [read $handle]
      close $handle
      if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name term_name]} {
        error "eco: round $round detailed route stopped: $message"
      }
      incr access_attempts
      if {$access_attempts > 10} {
        error "eco: round $round: pins without access point after 10 attempts"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: round $round: no instance $inst_name behind DRT-1231"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      puts "eco: round $round attempt $access_attempts: $inst_name/$term_name had no access point, [destroy_wires $nets] of its nets routed again"
      continue
    }
    lassign [drc_report $drc] count names boxes
    if {$count == 0} {
      puts "eco: round $round routed without violations"
      return
    }
    if {$violation_passes >= 3} {
      puts "eco: round $round: $count route violations left after $violation_passes passes"
      return
    }
    incr violation_passes
    file copy -force $drc $drc.pass$violation_passes
    set nets [dict create]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: round $round: no net $name in the route violations"
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    # And the nets of the cells around each violation, within a halo that
    # grows by half a micron a pass
    set nets [dict merge $nets [nets_near $boxes [expr {0.5 * $violation_passes}]]]
    puts "eco: round $round pass $violation_passes: $count route violations, [destroy_wires [dict values $nets]] of [dict size $nets] nets around them routed again"
  }
}

# ----------------------------------------------------------------------------
# Round 1: on the detailed route's extraction
# ----------------------------------------------------------------------------

read_parasitics build/$level/5_route.spef
report_round "before repair"
remove_fillers
global_route -start_incremental
set before [snapshot]

split_tie_nets 24
split_tied_ports
if {$kind eq "top"} {
  source flow/scripts/clock_top_eco.tcl
}
# The broadcast repeaters and the chains round the partitions
# (broadcast_top.tcl) were kept from the repairs on placement estimates.
# Here they are timed on their routed wires, and repair may buffer their
# nets (a dont_touch repeater as a load stopped it, RSZ-3006). They were
# placed FIRM, and a resized one could not be legalized (scan_detour_16 as
# a BUFx12f over an endcap, DPL-0033), so they are left PLACED.
foreach inst [$block getInsts] {
  if {[string match bcast_repeater_* [$inst getName]] || [string match hop_detour_* [$inst getName]]
      || [string match scan_detour_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}
# Ports are buffered on the placement (place.tcl, broadcast_top.tcl)
repair_round 1 $before

set nets [dict values [changed_nets $before]]
puts "eco: round 1 took [destroy_wires $nets] nets off their wires"
global_route -end_incremental

route_again 1

# A database after each routed round, so that a stop in the second keeps
# the first
write_db build/$level/5_3_eco_round1.odb

# ----------------------------------------------------------------------------
# Rounds 2 and 3: each on the last routed round's own extraction
# ----------------------------------------------------------------------------

# A round's hold repair reads a net that the round's own slew repair has
# just buffered on the extraction from before the buffer (EST-0027). Run
# 23's top ended at +1.5 ps of hold at FF on a scan input whose launch
# register lost its long functional wire to a round-2 buffer, where the
# round's hold repair read +23.6 ps (runs/eleventh_pass.rst, section 13).
# So the second round's routes are extracted and judged too, and a third
# round follows while the worst hold is under half the margin. A fourth
# round of delivery's trial (run 24) stopped in its slew repair on the
# incremental global route (RSZ-0074), so three is the limit.
#
# extract_parasitics drops the wires' patches, so the stage's output is
# written, filled, after each routed round and before the extraction that
# judges it; a round that follows takes the fill out first.
define_process_corner -ext_model_index 0 X
set last_round 3
for {set round 2} {$round <= $last_round + 1} {incr round} {
  set previous [expr {$round - 1}]
  source flow/scripts/fill.tcl
  write_db build/$level/5_3_eco.odb
  if {$round > $last_round} {
    puts "eco: round $previous is the last; the final stage and sign-off time its wires"
    break
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef build/$level/5_3_eco_round$previous.spef
  read_parasitics build/$level/5_3_eco_round$previous.spef
  report_round "after round $previous"
  if {$round > 2} {
    set worst_hold [worst_slack -min]
    if {![string is double -strict $worst_hold]} {
      error "eco: no worst hold slack after round $previous ($worst_hold)"
    }
    if {$worst_hold >= $hold_margin / 2.0} {
      puts [format "eco: worst hold after round %d is %.1f ps, at least half the margin: no round %d" $previous $worst_hold $round]
      break
    }
    puts [format "eco: worst hold after round %d is %.1f ps, under half the margin: round %d" $previous $worst_hold $round]
  }
  remove_fillers
  global_route -start_incremental
  set before [snapshot]
  # Delivery's third round of run 28 stopped in its slew repair on the
  # incremental global route, as the fourth of run 24 had (RSZ-0074). The
  # stage's output on disk is then the last routed round's, filled, which
  # sign-off judges; any other stop is an error.
  if {[catch {repair_round $round $before} message]} {
    if {$round > 2 && [string match *RSZ-0074* $message]} {
      puts "eco: round $round stopped in its repair ($message); the output of round $previous stands"
      break
    }
    error $message
  }
  set changed [changed_nets $before]
  if {[dict size $changed] == 0} {
    global_route -end_incremental
    puts "eco: round $round changed nothing; the output of round $previous stands"
    break
  }
  puts "eco: round $round took [destroy_wires [dict values $changed]] nets off their wires"
  global_route -end_incremental
  route_again $round
}
