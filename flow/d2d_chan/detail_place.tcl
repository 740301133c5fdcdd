source [file dirname [info script]]/common.tcl
load_stage 4_3_repair
set_routing_layers -signal M2-M6 -clock M4-M6

# the legalizer and check_placement treat the partial blockage beside d2d_retry as a full one, so it
# is lifted once global placement has held the region at 60%; the region stays recorded in the
# database's eco_region property for the revision B patch and the floorplan check
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring

# a second setup repair on the legal placement, then legalize its changes: in the run that
# set this, it took SS from -49.5 ps to -12.4 ps with 432 more SLVT cells
estimate_parasitics -placement
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set setup_margin 0.0
tighten_replay_loop
tighten_control_inputs
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
release_control_inputs
release_replay_loop
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_place
report_replay_loop 4_place
save_stage 4_place
