# ============================================================================
# settings.tcl: platform, libraries and stage settings
# ============================================================================

# Level and folders
set level     $::env(LEVEL)
set build_dir build/$level
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# Threads, fixed by make so that runs repeat
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries of each corner, in three Vt flavours. The flow times at the
# slow corner; the views are written at each.
set vt_tags {L R SL}
set lib_groups {
  AO_%VT_%C_nldm_211120.lib.gz
  INVBUF_%VT_%C_nldm_220122.lib.gz
  OA_%VT_%C_nldm_211120.lib.gz
  SIMPLE_%VT_%C_nldm_211120.lib.gz
  SEQ_%VT_%C_nldm_220123.lib
}
foreach lib_corner {SS TT FF} {
  set libs_$lib_corner {}
  foreach tag $vt_tags {
    foreach group $lib_groups {
      set name [string map [list %VT ${tag}VT %C $lib_corner] $group]
      lappend libs_$lib_corner $lib_dir/asap7sc7p5t_$name
    }
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# SRAM macros, typical views only
set macro_names {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128}
set macro_libs  {}
set macro_lefs  {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}

# Hardened partitions, for the top
set block_lefs {}
set block_libs {}

# Physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site_name asap7sc7p5t

# Cells kept out of mapping and repair
# DFFHQx4 and the other flops below have no scan twin; only DFFHQN maps to SDFH.
set dont_use_cells {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
  *x1p*_ASAP7* *xp*_ASAP7*
  ICG*
}
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Scan: the clock of each chain, the first chain's port index, and the pin
# that gates scan outputs outside test mode
set scan_chain_clocks {core_clk core_clk core_clk core_clk}
set scan_port_base    0
set scan_out_gate     ""
set scan_out_and      AND2x2_ASAP7_75t_L
set sync_first_stage  ""

# Synthesis
set synth_libs [lsearch -all -inline -glob $libs_SS *_LVT_SS_*]
set tie_low    TIELOx1_ASAP7_75t_L
set tie_high   TIEHIx1_ASAP7_75t_L
set clock_period_ps 941

# Floorplan
set tap_cell       TAPCELL_ASAP7_75t_L
set tap_distance   25
set macro_halo     2.0
set pin_layer_hor  M4
set pin_layer_ver  M5

# Placement
set place_density 0.62
set spare_masters {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
}

# RTL files of a level, the first "files" list of its design JSON
proc design_files {json} {
  set handle [open $json]
  set text [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^]]*)\]} $text -> entries
  set files {}
  foreach pattern [regexp -all -inline {"[^"]+"} $entries] {
    lappend files {*}[lsort [glob -nocomplain [string trim $pattern {"}]]]
  }
  return $files
}

# Level settings
source flow/$level/config.tcl
