set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEW_DIR)
set_thread_count $::env(TOP_THREADS)

# the partition's own libraries (flow/d2d_chan/common.tcl): lvt and slvt, the replay macro's typical view
source $platform_dir/liberty_suppressions.tcl
if {$view ne "lef"} {
  foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $view]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(TOP_CHAN_ODB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/d2d_chan.lef
  exit
}

# write_timing_model counts the input's driving cell into every arc (closing notes, asap7), so the
# partition's SDC is read with set_driving_cell made void
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::env(MODE) func
read_sdc $::env(TOP_CHAN_SDC)
source $platform_dir/setRC.tcl

# a routed partition brings its parasitics beside it, or names them (revision B's ECO extracts
# 6_routed.spef before its SLVT swaps, which keep every wire); a placed one is estimated
set spef [file rootname $::env(TOP_CHAN_ODB)].spef
if {[info exists ::env(TOP_CHAN_SPEF)] && $::env(TOP_CHAN_SPEF) ne ""} {
  set spef $::env(TOP_CHAN_SPEF)
  if {![file readable $spef]} {
    utl::error FLW 23 "the partition's parasitics $spef do not exist"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# once the partition has its clock tree, its latency is part of every arc; the source latency never is.
# The tree builder names its buffers clkbuf_*; run T3's views looked for cts* alone, found no tree in
# the routed partition and wrote every arc with an ideal clock (phy_tx_lane[59]'s clock to output
# 90.2 ps at SS, inside 155.3 to 196.0 ps of tree)
set clock_tree [expr {[llength [get_cells -quiet -hierarchical {cts* clkbuf*}]] > 0}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name d2d_chan_$view -cell_name d2d_chan $view_dir/d2d_chan_$view.lib
