# The fabric's two control inputs on the routed partition, alone with its own SDC: the worst setup
# slack at SS and the worst hold slack at FF from fab_tx_valid and fab_rx_ready, in func, on the
# final stage with the flow's extraction. The partition's setup repair holds these pins to a
# tighter budget than the SDC's (control_input_margin, flow/d2d_chan/common.tcl); this prints what
# is left against the SDC's own. It judges nothing, and stops when a path is missing.
#   CHAN_BUILD=build/d2d_chan openroad -no_init -no_splash -exit scripts/control_inputs.tcl
source [file dirname [info script]]/../flow/d2d_chan/common.tcl
source [file dirname [info script]]/../flow/d2d_chan/backend_common.tcl
load_routed_stage 6_3_final {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
puts [format "control inputs, %s: SDC budget %.1f ps, setup repair's %.1f ps" $::env(CHAN_BUILD) $fabric_budget \
  [expr {$fabric_budget + $control_input_margin}]]
foreach port [lmap p [control_inputs] {get_full_name $p}] {
  foreach {kind delay corner} {setup max SS hold min FF} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay -scene $corner]
    if {[llength $path] == 0} {
      puts "CONTROL INPUTS FAIL: no $kind path from $port at $corner"
      exit 1
    }
    puts [format "%s %s at %s %.1f ps to %s" $port $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
