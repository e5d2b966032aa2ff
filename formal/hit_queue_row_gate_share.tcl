# ============================================================================
# hit_queue_row_gate_share.tcl: mutant queue runs on the reference pointers
# ============================================================================

yosys -import

# The queue task shows both queues' pointers equal in every step, so the
# mutant's pointer registers are replaced by the reference's. Logic that then
# has the same inputs in both queues is shared by the merge that follows.
set pointers {write_slot read_slot read_row count tail_ended}
for {set f 0} {$f < 6} {incr f} {
  lappend pointers "write_row\[$f\]"
}

foreach pointer $pointers {
  delete "w:\\u_mutant.$pointer" %ci1:+\[Q\] t:* %i
  connect -set "\\u_mutant.$pointer" "\\u_reference.$pointer"
}
