# ============================================================================
# scan_stitch.tcl: stitch scan chains by placed location
# ============================================================================

# The flops of each clock are cut into vertical strips of equal count, one
# chain each. A chain runs up the left half of its strip and down the right
# half in short serpentine bands, so both its ends lie near the south pins.
# SDFH drives the next SI from QN, so the shifted data inverts at each stage.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.16 * $dbu)}]

# Clock port that a clock pin hangs from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock, synchronizer first stages apart
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_source [$inst findITerm CLK]]
  if {$sync_first_stage ne "" && [string match $sync_first_stage [$inst getName]]} {
    dict lappend first_stages $clock [list $inst $x $y]
  } else {
    dict lappend flops $clock [list $inst $x $y]
  }
}

# Serpentine order of a list of {inst x y}, upwards or downwards
proc serpentine {cells upward} {
  set bands {}
  foreach cell $cells {
    dict lappend bands [expr {[lindex $cell 2] / $::band}] $cell
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set rightward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Chains, in port order, each on one clock
set report [open build/$level/scan_chains.txt w]
puts $report [format "%-6s %-7s %-11s %-40s %s" chain length clock first last]
set total 0
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set members [lsort -integer -index 1 [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]]
  set count [llength $chains]
  set strip_index 0
  foreach chain $chains {
    set start [expr {$strip_index * [llength $members] / $count}]
    set end   [expr {($strip_index + 1) * [llength $members] / $count - 1}]
    set strip [lrange $members $start $end]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $strip $half end] 0]]

    # Synchronizer first stages open the first chain of their clock, so that none ends a chain
    if {$strip_index == 0 && [dict exists $first_stages $clock]} {
      set order [concat [dict get $first_stages $clock] $order]
    }
    incr strip_index
    set port_index [expr {$scan_port_base + $chain}]

    # scan_in to the first SI
    set port [$block findBTerm "scan_in\[$port_index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
      $port connect $net
    }
    set previous $net

    # QN to the next SI
    foreach cell $order {
      set inst [lindex $cell 0]
      set scan_in_pin [$inst findITerm SI]
      if {[$scan_in_pin getNet] ne "NULL"} {
        $scan_in_pin disconnect
      }
      $scan_in_pin connect $previous
      set output_pin [$inst findITerm QN]
      set previous [$output_pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output_pin connect $previous
      }
    }

    # Last QN to scan_out, off its tie. Where scan_out must hold 0 outside
    # test mode, an AND gate with the gating pin comes between.
    set port [$block findBTerm "scan_out\[$port_index\]"]
    if {[$port getNet] ne "NULL"} {
      $port disconnect
    }
    if {$scan_out_gate ne ""} {
      set gate [odb::dbInst_create $block [$db findMaster $scan_out_and] "scan_out_gate_$port_index"]
      set gate_net [odb::dbNet_create $block "scan_out_gate_net_$port_index"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [[$block findBTerm $scan_out_gate] getNet]
      [$gate findITerm Y] connect $gate_net
      lassign [[lindex $order end 0] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set previous $gate_net
    }
    $port connect $previous

    puts $report [format "%-6d %-7d %-11s %-40s %s" $port_index [llength $order] $clock \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr total [llength $order]
  }
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: $total flops in [llength $scan_chain_clocks] chains"
