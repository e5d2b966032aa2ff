# ============================================================================
# place.tcl: global placement, scan stitching, repair and legalization
# ============================================================================

set stage_input_db build/$::env(LEVEL)/2_floorplan.odb
source flow/scripts/load.tcl

# Global placement, then pins to their placed loads
global_placement -skip_io -density $place_density
set pin_excludes {}
source flow/$level/pins.tcl
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.192 {*}$pin_excludes
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source flow/scripts/scan_stitch.tcl

# Spares
if {$spares_per_column > 0} {
  source flow/scripts/spares.tcl
}

# Broadcast repeaters
set broadcast_repeaters {}
if {$kind eq "top"} {
  source flow/scripts/broadcast_top.tcl
  set broadcast_repeaters $repeaters
}

# Port buffers of a partition, here where global routing and the full
# detailed route take them in (the top buffers its ports in
# broadcast_top.tcl). Added in the ECO up to run 16, they were legalized
# into the full rows beside the pin edge, and the slice's first ECO route
# of run 16 ended with 65 violations there that three reroutes of the
# named nets repeated exactly.
if {$kind ne "top"} {
  buffer_ports -inputs -outputs
}

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Setup again with scan_en and test_mode held, as sign-off times func. With
# them free, paths from test_mode to the fabric outputs lead the repair and
# it stops before it reaches the functional paths behind them.
set ::free_test_pins 0
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalization. The broadcast repeaters then stay where they landed.
detailed_placement
optimize_mirroring
detailed_placement
foreach inst $broadcast_repeaters {
  $inst setPlacementStatus FIRM
}

# Setup on the legal placement, then legalize the resized cells. Legalizing
# can carry a long wire's repeaters tens of microns from where the repair
# above timed them, which cost the top's desc_valid over 100 ps.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Top: planned repeater chains round the partitions on long hops that
# one separates (broadcast_top.tcl), then the slews on the new nets, and
# a second look at what that repair added
set hop_repeaters {}
if {$kind eq "top"} {
  lappend hop_repeaters {*}[plan_hops]

  # The repair is held to the chains' own nets. Over every net of the top
  # it split 38 long wires that the setup repair above had timed, one on
  # the worst path (core_synchronized_n to evt_ready), and nothing repairs
  # setup after it.
  set chain_nets {}
  foreach repeater $hop_repeaters {
    foreach iterm [$repeater getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend chain_nets [[$iterm getNet] getName]
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [$net getName] ni $chain_nets} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -placement
  repair_design -max_wire_length 150 -slew_margin 20
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts "place: repair held to [llength [lsort -unique $chain_nets]] chain nets"
  lappend hop_repeaters {*}[plan_hops]
}
detailed_placement
foreach inst $hop_repeaters {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Top: every driver-to-load hop that the partitions block, and a failure
# when a planned chain crosses one
if {$kind eq "top"} {
  write_hop_listing build/$level/3_place_hops.txt [lsort -unique [concat $broadcast_repeaters $detour_repeaters]]
  if {[catch {exec python3 flow/scripts/hop_report.py build/$level/3_place_hops.txt \
      --report build/$level/3_place_hops.rpt} message]} {
    puts $message
    exit 1
  }
  puts $message
}

# Supplies of the new cells
global_connect

write_db build/$level/3_place.odb
