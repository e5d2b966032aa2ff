# ============================================================================
# counter_stage_pairs.tcl: ties bank registers to the miter's pairs
# ============================================================================

yosys -import

# Stage and bank registers
foreach {copy bank} {reference u_reference other u_other} {
  connect -set ${copy}_stage_valid "\\$bank.stage_valid"
  connect -set ${copy}_stage "\\$bank.stage_word,\\$bank.stage_counter,\\$bank.stage_sub,\\$bank.stage_target,\\$bank.stage_skip,\\$bank.stage_end,\\$bank.stage_forward"
  connect -set ${copy}_state "\\$bank.epoch,\\$bank.target_done,\\$bank.forward_word"
  connect -set ${copy}_latch "\\$bank.u_forward_gate.u_icg.enable_latched"

  set words {}
  for {set w 63} {$w >= 0} {incr w -1} {
    lappend words "\\$bank.age\[$w\]"
  }
  connect -set ${copy}_age [join $words ,]
}

# Match FIFOs
foreach {copy index} {reference 0 other 1} {
  set fifo "\\g_fifo\[$index\].u_fifo"
  set rows {}
  for {set r 7} {$r >= 0} {incr r -1} {
    lappend rows "$fifo.entry_match\[$r\]" "$fifo.entry_end\[$r\]" "$fifo.entry_sub\[$r\]"
  }
  connect -set ${copy}_fifo [join [list $fifo.write_pointer $fifo.read_pointer {*}$rows] ,]
}
