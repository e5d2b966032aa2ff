# ============================================================================
# delivery.sdc: delivery constraints, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Units: ps and fF
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000.0
  set setup_uncertainty 300.0
} else {
  set period 941.0
  set setup_uncertainty 28.3
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take 10% each way
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation, so the
# scan multiplexers and clock-gate test enables take their functional path.
# The flow sets free_test_pins to leave them free, so that repair buffers
# their nets and sees the shift paths.
set free_test_pins [expr {[info exists ::free_test_pins] && $::free_test_pins}]
if {$mode eq "func" && !$free_test_pins} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports core_clk]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {desc_valid desc_data[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every functional port is registered at the pin on both sides of the
# boundary. Of the 941 ps period, 660 ps go to the top (its register, the
# rail wire and repeaters) and 281 ps stay in delivery for the
# pin-to-register wire, as in the slices. The descriptor port is the
# top's east port reached by a short wire, so it takes the top's 470 ps
# and 30 ps of that wire, and 45 ps more for the derates of the top's tree.
# Here the budgets count from delivery's registers, about 300 ps from its
# clock pin; flat they count from the neighbours' edge at 595 ps. The 5%
# derates then put the reference's late edge 29.75 ps later, and delivery's
# registers' early edge 14.75 ps earlier for the top's 295 ps of tree above
# them. In run 25, with 500 ps and a minimum of 0 ps here, flat hold at FF
# read desc_ready into u_merge.fill 42.6 ps worse than delivery alone
# (+10.7 ps against -31.9 ps without the hold buffer that the top's ECO then
# put on the port), and that buffer's 58.5 ps left flat setup at SS 27.0 ps
# short into the descriptor registers. So the descriptor ports take 545 ps,
# 396 ps stay inside, and their minimum is -45 ps, so that delivery holds
# its descriptor paths for the flat edges itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set match_inputs      [get_ports {match_valid[*] match_end[*] match_sub[*]}]
set match_outputs     [get_ports {match_credit[*]}]
set register_inputs   [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs  [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set descriptor_inputs [get_ports {desc_ready}]
set descriptor_outputs [get_ports {desc_valid desc_data[*]}]
set functional_inputs  [concat $match_inputs $register_inputs $descriptor_inputs [get_ports core_rst_n]]
set functional_outputs [concat $match_outputs $register_outputs $descriptor_outputs]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max 2500.0 [concat $functional_inputs $test_inputs]
  set_input_delay  {*}$outside -min 0.0    [concat $functional_inputs $test_inputs]
  set_output_delay {*}$outside -max 2500.0 [concat $functional_outputs $test_outputs]
  set_output_delay {*}$outside -min 0.0    [concat $functional_outputs $test_outputs]
} else {
  set scan_in_ports [get_ports {scan_in[*]}]
  set partition_inputs  [concat $match_inputs $register_inputs [get_ports core_rst_n] $scan_in_ports]
  set partition_outputs [concat $match_outputs $register_outputs $test_outputs]
  set_input_delay  {*}$outside -max 660.0 $partition_inputs
  set_input_delay  {*}$outside -min 0.0   $partition_inputs
  set_output_delay {*}$outside -max 660.0 $partition_outputs
  set_output_delay {*}$outside -min 0.0   $partition_outputs
  set_input_delay  {*}$outside -max 545.0 $descriptor_inputs
  set_input_delay  {*}$outside -min -45.0 $descriptor_inputs
  set_output_delay {*}$outside -max 545.0 $descriptor_outputs
  set_output_delay {*}$outside -min -45.0 $descriptor_outputs
  if {$free_test_pins} {
    set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
  }
}
