# Liberty view of the top at one corner, one corner a session: with several corners loaded,
# write_timing_model gave the fast view the slow delays. The steps are flow/d2d_top/abstract.tcl's
# for the partition: func mode, the driving cell made void, the corner's SPEF, a propagated clock
# once a tree is there, no source latency
source [file dirname [info script]]/libraries.tcl
set_thread_count [handoff_env HANDOFF_THREADS]

set corner [handoff_env HANDOFF_CORNER]
set cell [handoff_env HANDOFF_CELL]
read_level_libraries top $corner
read_db [handoff_env HANDOFF_ODB]

# write_timing_model counts the input's driving cell into every arc (closing notes, asap7)
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::env(MODE) func
read_sdc [handoff_env HANDOFF_SDC]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef [handoff_env HANDOFF_SPEF]

# the tree builder names its buffers clkbuf_* (flow/d2d_top/abstract.tcl)
if {[llength [get_cells -quiet -hierarchical {cts* clkbuf*}]] > 0} {
  set_propagated_clock [all_clocks]
} else {
  error "handoff: no clock tree buffer (cts*, clkbuf*) in [handoff_env HANDOFF_ODB]"
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell [handoff_env HANDOFF_OUT]
