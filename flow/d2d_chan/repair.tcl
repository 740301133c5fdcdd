source [file dirname [info script]]/common.tcl
load_stage 4_2_scan
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# a buffer at every port that switches (signoff, electrical); buffer_ports leaves out inputs under
# case analysis, so scan_en and test_mode get theirs by insert_buffer
set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
  set net_name [[[[ord::get_db_block] findBTerm $name] getNet] getName]
  insert_buffer -net [get_nets $net_name] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer
}

# slew, capacitance and fanout at SS, LVT only
set slew_margin 10  ;# percent below Liberty's limits, for the clock tree and routing still to come
set cap_margin 10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# setup at SS; SLVT is allowed from here on, up to 25% of the cells (Edisto-D2D specification, section Targets)
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set setup_margin 0.0
tighten_replay_loop
tighten_control_inputs
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
release_control_inputs
release_replay_loop

global_connect
report_stage 4_3_repair
save_stage 4_3_repair
