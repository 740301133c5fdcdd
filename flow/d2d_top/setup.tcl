set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_dir $::env(TOP_DIR)
set chan_views $::env(TOP_CHAN_VIEWS)
set corner $::env(TOP_CORNER)
# repair loads the slow and the fast corner together (TOP_REPAIR_CORNERS), every other stage one corner
set corners $corner
if {[info exists ::env(TOP_REPAIR_CORNERS)]} {
  set corners $::env(TOP_REPAIR_CORNERS)
  define_corners {*}$corners
}

# pinned, so that runs repeat
set_thread_count $::env(TOP_THREADS)

source $platform_dir/liberty_suppressions.tcl

# lvt only: the vt plan (Edisto-D2D specification, section Targets)
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach view $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
  foreach pattern {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
    SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_[format $pattern $view]
  }
  read_liberty {*}$scope $chan_views/d2d_chan_$view.lib
  # the replay macro sits inside the partitions only, but the top's SDC derates it by name, as sign-off reads it
  read_liberty {*}$scope $lib_dir/fakeregfile_64x64.lib
}

proc write_stage {name} {
  write_db $::top_dir/$name.odb
}
