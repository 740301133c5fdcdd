# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.
# MODE is func (default) or shift, set as a Tcl or environment variable.
if {![info exists ::MODE]} {
  set ::MODE func
  if {[info exists ::env(MODE)]} {
    set ::MODE $::env(MODE)
  }
}
source /opt/signoff/sdc.tcl

# clocks
set link_period [dict get {func 888.8 shift 10000.0} $::MODE]  ;# specification, Clocks, resets and modes
set ring_period 10000.0                                         ;# register ring and scan shift, 100 MHz
set setup_uncertainty 27.0                                      ;# locked limits, timing.clock
set hold_uncertainty 8.0                                        ;# locked limits, timing.clock
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode: scan_en and test_mode are static in both modes, so case analysis holds them
set test_value [dict get {func 0 shift 1} $::MODE]
set_case_analysis $test_value [get_ports scan_en]
# test_mode sets every ICGx1's SE, which keeps gated clocks running in shift
set_case_analysis $test_value [get_ports test_mode]

# on-chip variation
set variation_derate 0.05     ;# specification, Verification and sign-off: 5% OCV
set typical_only_derate 0.10  ;# fakeregfile_64x64 has only a typical view
set_timing_derate -early [expr {1.0 - $variation_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $variation_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $variation_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $variation_derate}] -net_delay
set replay_macro [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early [expr {1.0 - $typical_only_derate}] -cell_delay $replay_macro
set_timing_derate -late [expr {1.0 + $typical_only_derate}] -cell_delay $replay_macro

# drivers and loads, as at the top (Edisto-D2D specification, section Targets)
set port_driver BUFx2_ASAP7_75t_L
set phy_load 5.0
set other_load 10.0
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $phy_load [get_ports phy_tx_lane*]
set_load $other_load [get_ports {fab_tx_ready fab_rx_valid fab_rx_data* ring_out_* scan_out*}]

# port budgets, derived from the top's in doc/constraints.rst
set link_outside [at_mean_arrival clk_link]
set ring_outside [at_mean_arrival clk_ring]
set phy_budget 370.0        ;# top 310 ps + top buffer and wire 30 ps + clock arrival 30 ps
set fabric_budget 500.0     ;# top 440 ps + top buffer and wire 30 ps + clock arrival 30 ps
set ring_budget 5100.0      ;# a hop between neighbours, 10000 ps + 200 ps, shared equally
set scan_out_budget 4500.0  ;# after the lockup latch opens at the falling edge, 500 ps to the pin
set scan_in_budget 5700.0   ;# 10000 ps - scan_out_budget + 200 ps of hop

# clk_link: PHY lanes
set_input_delay {*}$link_outside -max $phy_budget [get_ports phy_rx_lane*]
set_input_delay {*}$link_outside -min 0.0 [get_ports phy_rx_lane*]
set_output_delay {*}$link_outside -max $phy_budget [get_ports phy_tx_lane*]
set_output_delay {*}$link_outside -min 0.0 [get_ports phy_tx_lane*]

# clk_link: fabric links
set fabric_inputs [get_ports {fab_tx_data* fab_tx_valid fab_rx_ready}]
set fabric_outputs [get_ports {fab_tx_ready fab_rx_data* fab_rx_valid}]
set_input_delay {*}$link_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$link_outside -min 0.0 $fabric_inputs
# fab_tx_valid and fab_rx_ready each fan out inside to a path that sets their setup (the skid
# clock gates' ENA, u_rx_check/out_read_q) and to registers that set their hold. A hold buffer at
# the top sits ahead of that fork and delays both: release 1.0's top put one on fab_tx_valid and
# six on fab_rx_ready, and left fab_tx_valid +0.9 ps of flat setup at SS. Their hold is mended here,
# behind the fork, by this much more than the top's data path gives at FF (run T15: fab_tx_valid
# held -0.2 ps and fab_rx_ready -26.7 ps at FF without the top's hold buffers), so that the top
# needs none and the flat window keeps 10 ps on both sides (Edisto-D2D specification, section Margins)
set control_hold_guard 40.0
set_input_delay {*}$link_outside -min [expr {-$control_hold_guard}] [get_ports {fab_tx_valid fab_rx_ready}]
set_output_delay {*}$link_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$link_outside -min 0.0 $fabric_outputs

# clk_ring: register ring
set ring_inputs [get_ports {ring_in_vld ring_in_dat*}]
set ring_outputs [get_ports {ring_out_vld ring_out_dat*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains: 0 to 15 on clk_link, 16 on clk_ring
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$link_outside -max $scan_in_budget $link_scan_in
set_input_delay {*}$link_outside -min 0.0 $link_scan_in
set_output_delay {*}$link_outside -max $scan_out_budget $link_scan_out
set_output_delay {*}$link_outside -min 0.0 $link_scan_out
set_input_delay {*}$ring_outside -max $scan_in_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_out_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out
if {$::MODE eq "func"} {
  # scan_en is 0 in func, so no SI pin captures: the scan inputs lose their setup check, not hold
  set_false_path -setup -from [get_ports scan_in*]
  # nothing reads scan_out in func: the scan outputs lose their setup check, not hold
  set_false_path -setup -to [get_ports scan_out*]
}

# crossings and reset
set crossing_bound $link_period  ;# one link period: a synchronizer's first stage settles within it
# clk_link and clk_ring are asynchronous: every crossing ends on a d2d_sync first stage or on a
# value held stable by the handshake, so a bound of one link period replaces the setup check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_link] -to [get_clocks clk_ring]
# as above, from the ring to the link domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_link]
# a crossing has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ring]
# as above, from the ring to the link domain
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_link]
# rst_n is asynchronous and reaches only the d2d_reset_sync flops, which assert at once and release
# on their own clock, so a bound of one link period replaces the recovery check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# as above: removal has no relation to an asynchronous pin
set_false_path -hold -from [get_ports rst_n]
