# ============================================================================
# host_write_done_pairs.tcl: ties engine registers to the miter's pairs
# ============================================================================

yosys -import

set control {
  alive taken taken_commit taken_write_point taken_register taken_free
  engaged acknowledge fabric_read_wait fabric_read_issued refused
  startup_count clear_done host_ready
  holding_full table_valid broadcast_hold bitmap_state bitmap_index purpose
  u_request_sync.first_stage u_request_sync.second_stage
}
set data {holding_table table_data read_hold stamp write_point}

# Engine and bus registers of both copies
foreach {copy engine index} {reference u_reference 0 mutant u_mutant 1} {
  set bits {}
  foreach name $control {
    lappend bits "\\$engine.$name"
  }
  connect -set ${copy}_control [join $bits ,]

  set bits {}
  foreach name $data {
    lappend bits "\\$engine.$name"
  }
  connect -set ${copy}_data [join $bits ,]

  connect -set ${copy}_latch "\\$engine.u_holding_gate.u_icg.enable_latched"

  set bus "\\g_bus\[$index\].u_bus"
  connect -set ${copy}_bus "$bus.cfg_valid,$bus.cfg_write,$bus.cfg_addr,$bus.cfg_wdata"
}

# Bitmap write state of the reference
connect -set reference_bitmap_state "\\u_reference.bitmap_state"
connect -set reference_purpose "\\u_reference.purpose"
