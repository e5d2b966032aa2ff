# ============================================================================
# pdn_top.tcl: top power grid to M9, joining the partitions on M7
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: M1 and M2 rails, joined straight to M7 straps, which cross
# everything and meet the partitions' M6 straps. M8 and M9 carry power.
# The top has no M5 straps, since the partitions block M5 across most of
# the core. The via pitches keep V6 and V8 cuts at the deck's spacing
# (the M2 to M7 stacks without one broke V6.S.1-2-3 26,274 times).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps meet the top's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {match_slice delivery} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# FIFO register files: M5 straps over their M4 rails, M6 straps across
# them, since M5 and M7 run the same way and meet only by chance, and M7
# straps of their own, since the register file is narrower than the core
# M7 pitch. Each draws 1.5 mW from 8.36 um rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7  -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# The floorplan placed the partitions by the straps' phase
# (floorplan_top.tcl): every long M7 strap across a partition or its halo
# must stand where it expects. pdngen adds pairs of its own in a channel
# that no regular pair crosses and at the core's east edge; those meet no
# partition and are left out.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spans {}
foreach inst [concat $slices [list $delivery]] {
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] - $macro_halo * $dbu}] [expr {[$box xMax] + $macro_halo * $dbu}]]
}
set off_phase 0
set long_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] < 50 * $dbu} {
        continue
      }
      set across 0
      foreach span $spans {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          set across 1
        }
      }
      if {!$across} {
        continue
      }
      incr long_straps
      set phase [expr {fmod([$box xMin] / double($dbu) - $strap_first + 1e-3, $strap_pitch)}]
      if {abs($phase - 1e-3) > 2e-3 && abs($phase - $strap_step - 1e-3) > 2e-3} {
        incr off_phase
      }
    }
  }
}
if {$long_straps == 0 || $off_phase} {
  error "pdn_top: $off_phase of $long_straps long M7 straps stand off the phase that the floorplan assumed"
}

# Partition straps reach the top in pieces (abstract.tcl). A piece edge
# under an M7 strap would split its V6 array in two, closer than the cut
# spacing allows.
set split_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [$box getDX] != round(0.544 * [[ord::get_db_block] getDbUnitsPerMicron])} {
        incr split_vias
      }
    }
  }
}
if {$split_vias} {
  error "pdn_top: $split_vias V6 arrays narrower than the M7 strap, split at a partition pin piece"
}
