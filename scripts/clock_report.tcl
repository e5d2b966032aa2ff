# ============================================================================
# clock_report.tcl: clock insertion delay, skew and slew
# ============================================================================

# One level, corner and mode a session, from the environment:
#   LEVEL=match_slice CORNER=slow MODE=func openroad -exit -no_init scripts/clock_report.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Level, corner and mode
# ----------------------------------------------------------------------------

set level [setting LEVEL ""]
set corner_name [string map {SS slow TT typical FF fast} [setting CORNER slow]]
set mode [setting MODE func]
if {$level ni {match_slice delivery moat_egret}} {
  puts "clock_report: LEVEL must be match_slice, delivery or moat_egret"
  exit 2
}
if {$corner_name ni {slow typical fast}} {
  puts "clock_report: CORNER must be slow, typical or fast"
  exit 2
}
if {$mode ni {func shift}} {
  puts "clock_report: MODE must be func or shift"
  exit 2
}
set ::env(LEVEL)  $level
set ::env(CORNER) [dict get {slow SS typical TT fast FF} $corner_name]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# Partition limits apply to the partition's own tree. At the top they
# apply to the top's own registers and SRAMs, and the flat figure across
# both levels comes from flat_sta.tcl.
if {$level eq "moat_egret"} {
  set insertion_limit 595.0
  set skew_limit      100.0
} else {
  set insertion_limit 350.0
  set skew_limit      80.0
}

# Limits may be tightened, never relaxed, to prove the check
foreach {name variable} {INSERTION_LIMIT_PS insertion_limit SKEW_LIMIT_PS skew_limit} {
  set value [setting $name ""]
  if {$value eq ""} {
    continue
  }
  if {$value > [set $variable]} {
    puts "clock_report: $name=$value is looser than the specification's [set $variable] ps"
    exit 2
  }
  set $variable $value
}

# The SDC sets no transition limit on clock paths, so clock slew is
# reported and held to a limit only when one is given
set slew_limit [setting CLOCK_SLEW_LIMIT_PS ""]

set database [setting DB build/$level/final.odb]
set spef     [setting SPEF build/$level/6_final.spef]
set estimate [expr {[setting ESTIMATE 0] eq "1"}]
set out      [setting REPORT_DIR build/$level/measure]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

source flow/scripts/settings.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach lib [concat [set libs_$corner] $macro_libs $block_libs] {
  read_liberty $lib
}

set problems {}
if {![file exists $database]} {
  puts "clock_report: no layout $database"
  exit 1
}
read_db $database

# The development switch times on placement estimates and is never a
# sign-off figure
if {$estimate} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate (development run, not a sign-off figure)"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  lappend problems "no parasitics: $spef is missing"
  set parasitics "none"
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::free_test_pins 0
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Loaded nets without parasitics. A driver whose net has no load, such as
# a tree's dummy load cell or a spare gate, needs none, and a load listed
# on its own sits on a net tied to a constant.
proc is_loaded_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {![$pin is_driver]} {
      return 0
    }
    set others [$pin connected_pin_iterator]
  } else {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet $name]
    if {$port eq "" || $net eq "" || [get_property $port direction] ne "input"} {
      return 0
    }
    set others [$net connected_pin_iterator]
  }
  set loaded 0
  while {[$others has_next]} {
    if {[[$others next] is_load]} {
      set loaded 1
    }
  }
  $others finish
  return $loaded
}

if {!$estimate && [file exists $spef]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[is_loaded_driver $name]} {
      incr unannotated
    }
  }
  if {$unannotated} {
    lappend problems "$unannotated loaded nets have no parasitics in $spef"
  }
}

# ----------------------------------------------------------------------------
# Sinks and tree pins
# ----------------------------------------------------------------------------

# A sink's arrival is taken midway between its early and late arrival,
# so the 5% derates of both sides cancel
set partitions {match_slice delivery}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $partitions} {
    continue
  }
  set kind [expr {$master in $macro_names ? "srams" : "registers"}]
  lappend sinks [list $pin $kind]
}
foreach partition $partitions {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $partition"] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks [list $pin partitions]
    }
  }
}

set arrivals [dict create]
foreach entry $sinks {
  lassign $entry pin kind
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew  [get_property $pin slew_max]
  foreach clock $clocks {
    dict lappend arrivals [list [get_name $clock] $kind] [list [expr {($late + $early) / 2.0}] $slew]
  }
}

set tree_slew [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $tree_slew $name] || $slew > [lindex [dict get $tree_slew $name] 0]} {
      dict set tree_slew $name [list $slew [get_full_name $pin]]
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc statistics {entries} {
  set times {}
  set slews {}
  foreach entry $entries {
    lappend times [lindex $entry 0]
    lappend slews [lindex $entry 1]
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] \
    [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$slews]]
}

set lines {}
lappend lines [format "%-10s %s" level $level]
lappend lines [format "%-10s %s" corner $corner_name]
lappend lines [format "%-10s %s" mode $mode]
lappend lines [format "%-10s %s" parasitics $parasitics]
lappend lines ""
lappend lines [format "%-12s %-11s %6s %8s %8s %8s %8s %8s" clock sinks count max_ps min_ps mean_ps skew_ps slew_ps]

set checks {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach name $clock_names {
  set own {}
  foreach kind {registers srams partitions} {
    if {![dict exists $arrivals [list $name $kind]]} {
      continue
    }
    set entries [dict get $arrivals [list $name $kind]]
    lassign [statistics $entries] count latest earliest mean slew
    lappend lines [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $kind $count \
      $latest $earliest $mean [expr {$latest - $earliest}] $slew]
    if {$kind ne "partitions"} {
      lappend own {*}$entries
    }
  }
  if {![llength $own]} {
    lappend problems "$name reaches no register or SRAM clock pin"
    continue
  }
  lassign [statistics $own] count latest earliest mean slew
  lappend lines [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name all $count \
    $latest $earliest $mean [expr {$latest - $earliest}] $slew]
  if {$latest <= 0.0} {
    lappend problems "$name has no propagated arrival at its sinks"
  }
  # The top's core_clk tree is balanced to the neighbours' arrival, which
  # flat_sta.tcl holds it to, so its insertion delay is reported only
  if {$level eq "moat_egret" && $name eq "core_clk"} {
    lappend checks [list "$name insertion_ps" $latest ""]
  } else {
    lappend checks [list "$name insertion_ps" $latest $insertion_limit]
  }
  lappend checks [list "$name skew_ps" [expr {$latest - $earliest}] $skew_limit]
  lappend checks [list "$name sink_slew_ps" $slew $slew_limit]
  if {[dict exists $tree_slew $name]} {
    lassign [dict get $tree_slew $name] worst pin
    lappend lines [format "%-12s %-11s %6s %8s %8s %8s %8s %8.1f  %s" $name "tree pins" "" "" "" "" "" $worst $pin]
    lappend checks [list "$name tree_slew_ps" $worst $slew_limit]
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-26s %8s %8s  %s" figure value limit result]
set failed 0
foreach check $checks {
  lassign $check label value limit
  if {$limit eq ""} {
    lappend lines [format "%-26s %8.1f %8s  %s" $label $value "" reported]
    continue
  }
  set result [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failed
  }
  lappend lines [format "%-26s %8.1f %8.1f  %s" $label $value $limit $result]
}
foreach problem $problems {
  lappend lines "cannot measure: $problem"
}
set verdict [expr {$failed || [llength $problems] ? "FAIL" : "PASS"}]
lappend lines "clock_report $level $corner_name $mode: $verdict"

file mkdir $out
set table [open $out/clock_${corner_name}_$mode.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
