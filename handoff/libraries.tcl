# The libraries of one level at one corner, as its own flow reads them: the partition LVT and SLVT
# (flow/d2d_chan/common.tcl), the top LVT alone with the partition's view of the same corner
# (flow/d2d_top/setup.tcl); both with the replay macro's one typical view, which the SDC derates by name
proc read_level_libraries {level corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set flavours [dict get {chan {LVT SLVT} top {LVT}} $level]
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  if {$level eq "top"} {
    read_liberty [handoff_env HANDOFF_CHAN_LIB]
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

# a session's inputs come from handoff/handoff.py through the environment; a missing one stops it
proc handoff_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}
