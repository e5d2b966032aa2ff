# ============================================================================
# flat_sta.tcl: flat timing of the top and its partitions
# ============================================================================

# One corner and mode a session, from the environment:
#   CORNER=slow MODE=func sta -exit -no_init -threads 4 scripts/flat_sta.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Corner, mode and inputs
# ----------------------------------------------------------------------------

set corner_name [string map {SS slow FF fast} [setting CORNER slow]]
set mode [setting MODE func]
if {$corner_name ni {slow fast}} {
  puts "flat_sta: CORNER must be slow or fast"
  exit 2
}
if {$mode ni {func shift}} {
  puts "flat_sta: MODE must be func or shift"
  exit 2
}
set ::env(LEVEL)  moat_egret
set ::env(CORNER) [dict get {slow SS fast FF} $corner_name]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

set insertion_limit 595.0
set skew_limit      100.0
foreach {name variable} {INSERTION_LIMIT_PS insertion_limit SKEW_LIMIT_PS skew_limit} {
  set value [setting $name ""]
  if {$value eq ""} {
    continue
  }
  if {$value > [set $variable]} {
    puts "flat_sta: $name=$value is looser than the specification's [set $variable] ps"
    exit 2
  }
  set $variable $value
}

# The normalizer and the DMA are clocked 595 ps after the core_clk pin at
# SS. A margin above zero may be asked of the port budgets timed from their
# edge, to prove the check.
set neighbour_slow  595.0
set neighbour_margin [setting NEIGHBOUR_MARGIN_PS 0.0]
if {$neighbour_margin < 0.0} {
  puts "flat_sta: NEIGHBOUR_MARGIN_PS=$neighbour_margin is looser than 0 ps"
  exit 2
}

# Without parasitics the run is for development only: it says so on every
# table and is never a sign-off figure
set source_dir [setting FLAT_DIR build]
set spef_dir   [setting SPEF_DIR $source_dir]
set no_spef    [expr {[setting NO_SPEF 0] eq "1"}]
set out        [setting REPORT_DIR build/moat_egret/flat]
set levels     {moat_egret match_slice delivery}

source flow/scripts/settings.tcl

# Liberty warns of timing groups on output pins in every ASAP7 library
suppress_msg 1212

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# Cells and SRAMs of one corner. The partitions come from their netlists,
# so their timing models are not read.
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}

set problems {}
foreach level $levels {
  set netlist $source_dir/$level/6_final.v
  if {![file exists $netlist]} {
    puts "flat_sta: no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design moat_egret

set copies [dict create]
foreach partition {match_slice delivery} {
  dict set copies $partition [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition"] {get_full_name $cell}]]
}
if {[llength [dict get $copies match_slice]] != 4 || [llength [dict get $copies delivery]] != 1} {
  lappend problems "the top holds [llength [dict get $copies match_slice]] slices and [llength [dict get $copies delivery]] delivery partitions, not 4 and 1"
}

# Cells without a timing view become black boxes. Only physical cells may.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
  if {$master in $levels || [llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  if {![string match TAPCELL* $master] && ![string match *FILL* $master] && ![string match DECAP* $master]} {
    lappend problems "$master has no timing view"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's parasitics go first. Each boundary net is then stitched to
# its half inside the partition as that partition is read.
proc read_parasitics {} {
  set missing {}
  set top_spef $::spef_dir/moat_egret/6_final.spef
  if {[file exists $top_spef]} {
    read_spef $top_spef
  } else {
    lappend missing $top_spef
  }
  dict for {partition instances} $::copies {
    set spef $::spef_dir/$partition/6_final.spef
    if {![file exists $spef]} {
      lappend missing $spef
      continue
    }
    foreach instance $instances {
      read_spef -path $instance $spef
    }
  }
  return $missing
}

if {$no_spef} {
  set parasitics "none (development run, not a sign-off figure)"
} else {
  set parasitics "extracted, $corner_name"
  foreach spef [read_parasitics] {
    lappend problems "no parasitics: $spef is missing"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::free_test_pins 0
set ::clock_tree_built 1
read_sdc constraints/moat_egret.sdc
set_propagated_clock [all_clocks]

# The top's constraints see the partitions as timing models, which carry
# the derate of their SRAMs. Flat, those SRAMs are cells of their own and
# take the same 10% for their typical-only views.
set partition_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late  1.10 -cell_delay $partition_srams

# Output loads set after the parasitics are timed wrongly until the
# parasitics are read again. All of them are read again, since a top
# net read alone loses the partition half it was stitched to.
if {!$no_spef} {
  read_parasitics
}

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

if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[is_loaded_driver $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    file mkdir $out
    set listing [open $out/flat_${corner_name}_${mode}_unannotated.txt w]
    puts $listing [join $unannotated "\n"]
    close $listing
    lappend problems "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
  }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

file mkdir $out
set prefix $out/flat_${corner_name}_$mode
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > ${prefix}_hold_paths.txt
check_setup -verbose > ${prefix}_check_setup.txt

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# ----------------------------------------------------------------------------
# Flat insertion delay and skew
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin of both levels is a sink. Its arrival
# is taken midway between early and late, so the 5% derates cancel.
proc region_of {pin} {
  set name [get_full_name $pin]
  foreach instance [concat {*}[dict values $::copies]] {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set region [region_of $pin]
  foreach clock $clocks {
    dict lappend arrivals [list [get_name $clock] $region] $arrival
    dict lappend arrivals [list [get_name $clock] all] $arrival
  }
}

proc statistics {times} {
  set latest   [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  return [list [llength $times] $latest $earliest [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {$latest - $earliest}]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-12s %s" design "moat_egret, flat with [llength [dict get $copies match_slice]] slices and delivery"]
lappend lines [format "%-12s %s" corner $corner_name]
lappend lines [format "%-12s %s" mode $mode]
lappend lines [format "%-12s %s" parasitics $parasitics]
lappend lines ""
lappend lines [format "%-12s %-12s %6s %8s %8s %8s %8s" clock sinks count max_ps min_ps mean_ps skew_ps]

set checks {}
lappend checks [list setup_wns_ps [expr {min(0.0, $setup_worst)}] 0.0 at_least]
lappend checks [list hold_wns_ps  [expr {min(0.0, $hold_worst)}] 0.0 at_least]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals [list $name all]]} {
    lappend problems "$name reaches no register or SRAM clock pin"
    continue
  }
  foreach region [concat top [dict get $copies match_slice] [dict get $copies delivery] all] {
    if {![dict exists $arrivals [list $name $region]]} {
      continue
    }
    lassign [statistics [dict get $arrivals [list $name $region]]] count latest earliest mean skew
    lappend lines [format "%-12s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $name $region $count $latest $earliest $mean $skew]
  }
  lassign [statistics [dict get $arrivals [list $name all]]] count latest earliest mean skew
  if {$latest <= 0.0} {
    lappend problems "$name has no propagated arrival at its sinks"
  }
  if {$name ne "core_clk"} {
    lappend checks [list "$name insertion_ps" $latest $insertion_limit at_most]
  }
  lappend checks [list "$name skew_ps" $skew $skew_limit at_most]
}

# ----------------------------------------------------------------------------
# Neighbours' clock
# ----------------------------------------------------------------------------

# The event and descriptor port budgets are timed again from the
# neighbours' edge, on a virtual clock whose latency is their arrival with
# the 5% derates applied. The specification gives no arrival at FF. There it
# is taken as 595 ps scaled as the macro's own flat mean, within 5% either
# way, so the FF run reads the SS run's mean back. The neighbours also count
# as sinks of the flat skew.
set low ""
if {$mode eq "func" && [dict exists $arrivals {core_clk all}]} {
  lassign [statistics [dict get $arrivals {core_clk all}]] count latest earliest mean skew
  if {$corner_name eq "slow"} {
    set low  $neighbour_slow
    set high $neighbour_slow
    set handle [open $out/core_clk_mean.txt w]
    puts $handle $mean
    close $handle
  } else {
    set slow_file [file join [setting SLOW_REPORT_DIR [file join [file dirname $out] slow_$mode]] core_clk_mean.txt]
    if {[file exists $slow_file]} {
      set handle [open $slow_file]
      set slow_mean [string trim [read $handle]]
      close $handle
      set low  [expr {0.95 * $neighbour_slow * $mean / $slow_mean}]
      set high [expr {1.05 * $neighbour_slow * $mean / $slow_mean}]
    } else {
      lappend problems "no SS mean arrival in $slow_file"
    }
  }
}

if {$mode eq "func" && $low ne ""} {
  lappend lines ""
  lappend lines [format "%-30s %8.1f to %.1f" core_clk_neighbour_arrival_ps $low $high]
  lappend checks [list "core_clk neighbour_skew_ps" [expr {max($latest, $high) - min($earliest, $low)}] $skew_limit at_most]

  # Budgets and uncertainty as the SDC's in func
  create_clock -name neighbour_clk -period [get_property [get_clocks core_clk] period]
  set_clock_latency -max [expr {1.05 * $high}] [get_clocks neighbour_clk]
  set_clock_latency -min [expr {0.95 * $low}] [get_clocks neighbour_clk]
  set_clock_uncertainty -setup 28.3 [get_clocks neighbour_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks neighbour_clk]
  foreach {ports budget} {{evt_valid evt_data[*]} 375.0 desc_ready 470.0} {
    set_input_delay -clock neighbour_clk -add_delay -max $budget [get_ports $ports]
    set_input_delay -clock neighbour_clk -add_delay -min 0.0 [get_ports $ports]
  }
  foreach {ports budget} {evt_ready 375.0 {desc_valid desc_data[*]} 470.0} {
    set_output_delay -clock neighbour_clk -add_delay -max $budget [get_ports $ports]
    set_output_delay -clock neighbour_clk -add_delay -min 0.0 [get_ports $ports]
  }

  foreach {label direction side} {input_setup from max input_hold from min output_setup to max output_hold to min} {
    set worst ""
    foreach path_end [find_timing_paths -$direction [get_clocks neighbour_clk] -path_delay $side \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend problems "no $label path from the neighbours' clock"
      continue
    }
    lappend checks [list "neighbour_${label}_ps" $worst $neighbour_margin at_least]
  }
  report_checks -from [get_clocks neighbour_clk] -path_delay min_max -format full_clock_expanded -digits 1 \
    > ${prefix}_neighbour_input_paths.txt
  report_checks -to [get_clocks neighbour_clk] -path_delay min_max -format full_clock_expanded -digits 1 \
    > ${prefix}_neighbour_output_paths.txt
}

lappend lines ""
lappend lines [format "%-24s %10s %10s  %s" figure value limit result]
lappend lines [format "%-24s %10.1f" setup_worst_slack_ps $setup_worst]
lappend lines [format "%-24s %10.1f" setup_tns_ps $setup_tns]
lappend lines [format "%-24s %10.1f" hold_worst_slack_ps $hold_worst]
lappend lines [format "%-24s %10.1f" hold_tns_ps $hold_tns]
set failed 0
foreach check $checks {
  lassign $check label value limit sense
  set held [expr {$sense eq "at_most" ? $value <= $limit : $value >= $limit}]
  if {!$held} {
    incr failed
  }
  lappend lines [format "%-24s %10.1f %10.1f  %s" $label $value $limit [expr {$held ? "pass" : "FAIL"}]]
}
foreach problem $problems {
  lappend lines "unread: $problem"
}
set verdict [expr {$failed || [llength $problems] ? "FAIL" : "PASS"}]
if {$no_spef} {
  set verdict "$verdict (development run without parasitics, not a sign-off figure)"
}
lappend lines "flat_sta $corner_name $mode: $verdict"

set table [open ${prefix}.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
exit [expr {$failed || [llength $problems] ? 1 : 0}]
