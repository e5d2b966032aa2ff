# ============================================================================
# pdn.tcl: partition power grid from M1 rails to M6
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: M1 and M2 rails, M5 upright straps, M6 level straps.
# The top joins the partition from M7 over the M6 straps, which are the
# block pins. A level may halve the M5 pitch (m5_strap_pitch), since the
# drop along the thin M2 rails between straps sets the worst drop among
# standard cells.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {[info exists m5_strap_pitch] ? $m5_strap_pitch : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

# Register files draw 1.5 mW through M4 rails only 8.36 um long, which
# cross the core straps once or twice; a level may give them M5 straps of
# their own at 1.08 um (sram_m5_straps)
if {[info exists sram_m5_straps] && $sram_m5_straps} {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
