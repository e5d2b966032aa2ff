# ============================================================================
# report.tcl: timing, checks, counts and picture of a stage
# ============================================================================

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set stage_input_db build/$::env(LEVEL)/$stage.odb

# Functional mode as sign-off reads it, with scan_en and test_mode held
set ::free_test_pins 0
set ::clock_tree_built [expr {$stage ne "3_place"}]
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   build/$level/${stage}_report
file mkdir $out
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival once it is built, which
# the SDC measures on the estimated wires
if {$::clock_tree_built} {
  read_sdc $sdc_file
}

# Timing at the slow corner, ideal clocks before the tree
report_tns -digits 1 > $out/tns.txt
report_wns -digits 1 > $out/wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Constraint checks
check_setup -verbose > $out/check_setup.txt
report_checks -unconstrained -path_delay max -group_path_count 1000 -format end > $out/unconstrained.txt

# Supply connections
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "report: check_power_grid $net: $message"
    incr unpowered
  }
}

# Counts
set counts [dict create cells 0 cell_area 0.0 macro_area 0.0 scan_flops 0 plain_flops 0 \
  clock_gates 0 macros 0 taps 0 spares 0 buffers 0 slvt 0 lvt 0 rvt 0 unstitched 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      dict incr counts unstitched
    }
  }
  if {[string match DFF* $name]} { dict incr counts plain_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_L $name]} {
    dict incr counts lvt
  } elseif {[string match *_R $name]} {
    dict incr counts rvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

# Summary
set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" level $level]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %.3f x %.3f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-22s %.3f x %.3f" core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-22s %.1f" setup_wns_ps [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]]
puts $summary [format "%-22s %.1f" setup_worst_slack_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-22s %.1f" setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-22s %.1f" hold_worst_slack_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
dict for {key value} $counts {
  puts $summary [format "%-22s %s" $key $value]
}
puts $summary [format "%-22s %.1f" utilization_pct \
  [expr {100.0 * [dict get $counts cell_area] / ($core_area - [dict get $counts macro_area])}]]
puts $summary [format "%-22s %.1f" slvt_pct \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "%-22s %s" unpowered $unpowered]
close $summary
puts [exec cat $out/summary.txt]

# Floorplan facts for the floorplan and scan check
set facts [open $out/floorplan.txt w]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $facts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $facts "dbu $dbu"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $facts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $facts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $facts "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $facts

# Driver of every output port, for the tied-output check
set drivers [open $out/drivers.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $drivers "[$bterm getName] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
}
close $drivers

# Picture, 1,000 pixels along the longer side
set longer [expr {max([$die dx], [$die dy]) / double($dbu)}]
if {[catch {save_image -resolution [expr {$longer / 1000.0}] build/$level/$stage.png} message]} {
  puts "report: no picture: $message"
}
