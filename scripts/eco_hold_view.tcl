# ============================================================================
# eco_hold_view.tcl: one hold endpoint as an ECO round sees it and as the
# routed database has it
# ============================================================================
#
# A diagnostic, run by hand from the repository root with build/ in place;
# it writes nothing. It loads a routed database of LEVEL with its SPEF at
# every corner, as flow/scripts/eco.tcl does, and prints the hold slack of
# the data pin PIN (an instance pin name), the worst over the corners:
#   - as read from the SPEF;
#   - after the round's slew repair (repair_design, eco.tcl's arguments),
#     with the nets that it buffered still on their old extraction;
#   - on placement estimates of every net.
#
#   LEVEL=moat_egret FLOW_HOME=/opt/orfs/flow \
#   DB=build/moat_egret/5_3_eco_round1.odb \
#   SPEF=build/moat_egret/5_3_eco_round1.spef \
#   PIN='u_cfg_relay.delivery_end_rdata[26]$_DFF_P_/SI' \
#   openroad -exit -no_init -threads 1 scripts/eco_hold_view.tcl
#
# It ends with an error when the pin is not found or has no hold slack.

# The flow's loader at every corner, in the ECO's mode: func with the test
# pins free, on the built tree
set ::env(THREADS) 1
set ::all_corners 1
set ::clock_tree_built 1
set ::free_test_pins 1
set stage_input_db $::env(DB)
source flow/scripts/load.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
foreach name {slow typical fast} {
  read_spef -corner $name $::env(SPEF)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set pin [get_pins -quiet $::env(PIN)]
if {[llength $pin] != 1} {
  error "eco_hold_view: pin $::env(PIN) not found"
}
proc hold_of {pin label} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double $slack]} {
    error "eco_hold_view: no hold slack on [get_full_name $pin] ($label)"
  }
  puts [format "eco_hold_view: %-34s hold slack %7.1f ps" $label $slack]
}
proc driver_load {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  puts [format "eco_hold_view: driver %s, %d pins on its net" \
    [get_full_name $driver] [llength [get_pins -of_objects $net]]]
}

driver_load $pin
hold_of $pin "on the SPEF"
repair_design -slew_margin 20 -cap_margin 20
hold_of $pin "after the slew repair"
report_checks -path_delay min -corner fast -through $pin -fields {cap slew} -digits 1
estimate_parasitics -placement
hold_of $pin "on placement estimates"
