# ============================================================================
# moat_egret.sdc: top-level constraints, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Units: ps and fF
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period   10000.0
  set fabric_period 10000.0
  set core_setup    300.0
  set fabric_setup  300.0
} else {
  set core_period   941.0
  set fabric_period 2500.0
  set core_setup    28.3
  set fabric_setup  75.0
}
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $core_setup   [get_clocks core_clk]
set_clock_uncertainty -setup $fabric_setup [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk fabric_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The event FIFO's register files have a typical view only, so they take 10%
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation, so the
# scan multiplexers, clock-gate test enables and reset bypasses take their
# functional path. The flow sets free_test_pins to leave them free.
set free_test_pins [expr {[info exists ::free_test_pins] && $::free_test_pins}]
if {$mode eq "func" && !$free_test_pins} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Tied descriptor bits
# ----------------------------------------------------------------------------

# An event matches at most 2,048 subscriptions, so delivery ties the top
# four bits of the 16-bit match count low. Delivery's timing model has no
# arc to these pins, so the constant is stated here in every mode.
set_case_analysis 0 [get_ports {desc_data[44] desc_data[45] desc_data[46] desc_data[47]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {desc_valid desc_data[*]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# core_clk and fabric_clk are asynchronous. Every crossing goes through a
# two-flop synchronizer or is held stable by the four-phase handshake, so
# each is bounded to one core period for the handshake's latency and has
# no hold check. In shift both clocks come from the tester's one scan clock,
# so paths between them keep their setup check at the shift period, and
# hold is not checked: every chain keeps to one clock, and with scan_en at 1
# no register samples data from the other domain.
if {$mode eq "func"} {
  set_max_delay 941.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  set_max_delay 941.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set event_inputs       [get_ports {evt_valid evt_data[*]}]
set event_outputs      [get_ports {evt_ready}]
set descriptor_inputs  [get_ports {desc_ready}]
set descriptor_outputs [get_ports {desc_valid desc_data[*]}]
set host_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
# Scan port 23 carries the fabric_clk chain, the others core_clk chains
set scan_inputs  {}
set scan_outputs {}
for {set index 0} {$index < 23} {incr index} {
  lappend scan_inputs  [get_ports "scan_in\[$index\]"]
  lappend scan_outputs [get_ports "scan_out\[$index\]"]
}
set fabric_scan_input  [get_ports {scan_in[23]}]
set fabric_scan_output [get_ports {scan_out[23]}]

if {$mode eq "shift"} {
  set core_inputs  [concat $event_inputs $descriptor_inputs $scan_inputs [get_ports {scan_en test_mode}]]
  set core_outputs [concat $event_outputs $descriptor_outputs $scan_outputs]
  set_input_delay  {*}$core_outside   -max 2500.0 $core_inputs
  set_input_delay  {*}$core_outside   -min 0.0    $core_inputs
  set_output_delay {*}$core_outside   -max 2500.0 $core_outputs
  set_output_delay {*}$core_outside   -min 0.0    $core_outputs
  set_input_delay  {*}$fabric_outside -max 2500.0 $host_inputs
  set_input_delay  {*}$fabric_outside -min 0.0    $host_inputs
  set_output_delay {*}$fabric_outside -max 2500.0 $host_outputs
  set_output_delay {*}$fabric_outside -min 0.0    $host_outputs
  set_input_delay  {*}$fabric_outside -max 2500.0 $fabric_scan_input
  set_input_delay  {*}$fabric_outside -min 0.0    $fabric_scan_input
  set_output_delay {*}$fabric_outside -max 2500.0 $fabric_scan_output
  set_output_delay {*}$fabric_outside -min 0.0    $fabric_scan_output
  set_input_delay  {*}$core_outside   -max 2500.0 [get_ports core_rst_n]
  set_input_delay  {*}$core_outside   -min 0.0    [get_ports core_rst_n]
  set_input_delay  {*}$fabric_outside -max 2500.0 [get_ports fabric_rst_n]
  set_input_delay  {*}$fabric_outside -min 0.0    [get_ports fabric_rst_n]
} else {
  # The neighbours capture the event and descriptor outputs at their own
  # edge, 595 ps at SS, and at the 5% early derate 565.25 ps. An output
  # delay referred to the reference register is timed from that register's
  # late arrival, 5% late on the top's mean of about 610 ps (640.5 ps), so
  # the outputs take 80 ps more than their budgets of 375 ps and 470 ps.
  # Run 25's evt_ready kept 64.2 ps of setup in sign-off and missed the
  # neighbours' edge by 16.2 ps. For hold the neighbours' late edge comes
  # up to 50 ps after the reference register's early one (406.5 ps against
  # about 356 ps at FF), and run 26's evt_ready, from the ready register
  # beside its pin, missed that edge by 4.2 ps at FF.
  set neighbour_capture 80.0
  set neighbour_hold    50.0

  # Events, west
  set_input_delay  {*}$core_outside -max 375.0 $event_inputs
  set_input_delay  {*}$core_outside -min 0.0   $event_inputs
  set_output_delay {*}$core_outside -max [expr {375.0 + $neighbour_capture}] $event_outputs
  set_output_delay {*}$core_outside -min [expr {-$neighbour_hold}] $event_outputs

  # Descriptors, east
  set_input_delay  {*}$core_outside -max 470.0 $descriptor_inputs
  set_input_delay  {*}$core_outside -min 0.0   $descriptor_inputs
  set_output_delay {*}$core_outside -max [expr {470.0 + $neighbour_capture}] $descriptor_outputs
  set_output_delay {*}$core_outside -min [expr {-$neighbour_hold}] $descriptor_outputs

  # AHB-Lite slave, north
  set_input_delay  {*}$fabric_outside -max 1125.0 $host_inputs
  set_input_delay  {*}$fabric_outside -min 0.0    $host_inputs
  set_output_delay {*}$fabric_outside -max 1125.0 $host_outputs
  set_output_delay {*}$fabric_outside -min 0.0    $host_outputs

  # Resets, south, each in its own domain. Both are asserted asynchronously
  # and enter through their own synchronizer, and the budget bounds them. A
  # maximum delay would not serve, since the budget counts from the mean clock
  # arrival, which a bound that ignores clock latency still adds.
  set_input_delay  {*}$core_outside   -max 375.0 [get_ports core_rst_n]
  set_input_delay  {*}$core_outside   -min 0.0   [get_ports core_rst_n]
  set_input_delay  {*}$fabric_outside -max 375.0 [get_ports fabric_rst_n]
  set_input_delay  {*}$fabric_outside -min 0.0   [get_ports fabric_rst_n]

  # Scan ports, south
  set_input_delay  {*}$core_outside -max 375.0 $scan_inputs
  set_input_delay  {*}$core_outside -min 0.0   $scan_inputs
  set_output_delay {*}$core_outside -max 375.0 $scan_outputs
  set_output_delay {*}$core_outside -min 0.0   $scan_outputs
  set_input_delay  {*}$fabric_outside -max 375.0 $fabric_scan_input
  set_input_delay  {*}$fabric_outside -min 0.0   $fabric_scan_input
  set_output_delay {*}$fabric_outside -max 375.0 $fabric_scan_output
  set_output_delay {*}$fabric_outside -min 0.0   $fabric_scan_output
  if {$free_test_pins} {
    set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]
  }
}
