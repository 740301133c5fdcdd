# the top's own clock paths (from each clock's first top-path buffer to its registers) on run T11's
# placed clock tree (cts.odb) with the clock wires estimated on CAL_RC (spine: 13.1 ohm/um and
# 0.101 fF/um; or a layer's RC), or on its final database with the flow's SPEF (CAL_RC=spef); 'CAL' lines
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/$::env(CAL_DB).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
if {$::env(CAL_RC) eq "spef"} {
  read_spef $top_dir/final.spef
} elseif {$::env(CAL_RC) eq "spine"} {
  set_wire_rc -clock -resistance 0.0131 -capacitance 0.101
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_wire_rc -clock -layer $::env(CAL_RC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
foreach clock {clk_ring clk_link} {
  set sum 0.0; set n 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[$pin instance] cell] name] eq "d2d_chan"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]; incr n
  }
  set start [get_property [get_pins ${clock}_spine_top_0/A] arrival_max_rise]
  set tapA [get_property [get_pins ${clock}_tap_top/A] arrival_max_rise]
  set tapY [get_property [get_pins ${clock}_tap_top/Y] arrival_max_rise]
  puts [format "CAL %s %s start %.1f tapA %.1f tapY %.1f mean %.1f | start->tapA %.1f tapY->mean %.1f" $::env(CAL_RC) $clock $start $tapA $tapY [expr {$sum/$n}] [expr {$tapA-$start}] [expr {$sum/$n-$tapY}]]
}
