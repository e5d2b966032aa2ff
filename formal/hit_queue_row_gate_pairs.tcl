# ============================================================================
# hit_queue_row_gate_pairs.tcl: ties queue registers to the miter's pairs
# ============================================================================

yosys -import

set slots 6
set rows  26
set last  [expr {$rows - 1}]

# Pointers, end flags and rows of both queues
foreach {copy queue} {reference u_reference mutant u_mutant} {
  set pointers [list "\\$queue.write_slot" "\\$queue.read_slot" "\\$queue.read_row" "\\$queue.count" "\\$queue.tail_ended"]
  set ends {}
  set entries {}
  for {set f 0} {$f < $slots} {incr f} {
    lappend pointers "\\$queue.write_row\[$f\]"
    lappend ends "\\$queue.entry_end\[$f\]"
    for {set r 0} {$r < $rows} {incr r} {
      if {$f == 0 && $r == $last} {
        continue
      }
      set row "\\$queue.g_slot\[$f\].g_row\[$r\]"
      lappend entries "$row.row_sub" "$row.row_target" "$row.row_skip"
    }
  }
  connect -set ${copy}_pointers [join $pointers ,]
  connect -set ${copy}_ends [join $ends ,]
  connect -set ${copy}_rows [join $entries ,]

  set probe "\\$queue.g_slot\[0\].g_row\[$last\]"
  connect -set ${copy}_probe "$probe.row_sub,$probe.row_target,$probe.row_skip"
}

# Entry that the mutated row takes, and its gate
set probe "g_slot\[0\].g_row\[$last\]"
connect -set reference_probe_next "\\u_reference.slot_sub\[47:40\],\\u_reference.slot_target\[0\],\\u_reference.slot_skip\[0\]"
connect -set reference_probe_write "\\u_reference.$probe.row_write"
connect -set mutant_probe_latch "\\u_mutant.$probe.u_row_gate.u_icg.enable_latched"
