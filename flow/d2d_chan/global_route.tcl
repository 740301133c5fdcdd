source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS FF}
load_routed_stage 5_1_cts $corners

set_routing_layers -signal M2-M6 -clock M4-M6
set layer_adjustment 0.25  ;# the platform's fastroute.tcl; at 4_place it left no overflow
set_global_routing_layer_adjustment M2-M6 $layer_adjustment
global_route -congestion_report_file $report_dir/5_2_congestion.rpt -verbose

# the technology LEF has no antenna rules and the kit no diode, so the check must come out empty
check_antennas -report_file $report_dir/5_2_antenna.rpt

estimate_parasitics -global_routing
report_slacks 5_2_global_route_before $corners

# repair on routed parasitics with both corners loaded; the router updates the changed nets. In the
# first routed run, extraction read the fabric outputs 7 ps worse and fast-corner hold 5 ps worse
# than this estimate, and three nets over Liberty's slew limit (390 ps at SS and 415 ps at FF
# against 320) that placement's repair had passed. In run R6, with a 10% margin here, one net of
# d2d_lane_steer (a BUFx10 driving 80 pins) came out of extraction at 324.6 ps at FF, 12.7% over
# what this repair had left, so the slew margin is 20%
set slew_margin 20  ;# percent below Liberty's limits
set cap_margin 10
set setup_margin 15.0
set hold_margin 10.0
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
tighten_replay_loop
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
release_replay_loop
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_2_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

report_stage 5_2_global_route
report_slacks 5_2_global_route $corners
report_replay_loop 5_2_global_route
report_clock_tree 5_2_global_route SS

# congestion per gcell for the picture, and around each macro; the heat map needs the GUI's data,
# so this stage runs under openroad -gui with an offscreen display
gui::dump_heatmap Routing $report_dir/5_2_congestion.csv
set macro_margin 10.0  ;# um around each macro: its pin channel and the rows beside it
set channel [open $report_dir/5_2_congestion.csv]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set report [open $report_dir/5_2_macro_congestion.rpt w]
puts $report "gcell routing usage within $macro_margin um of each macro"
foreach macro [replay_macros] {
  set box [$macro getBBox]
  set x0 [expr {[microns [$box xMin]] - $macro_margin}]
  set y0 [expr {[microns [$box yMin]] - $macro_margin}]
  set x1 [expr {[microns [$box xMax]] + $macro_margin}]
  set y1 [expr {[microns [$box yMax]] + $macro_margin}]
  set count 0
  set sum 0.0
  set peak 0.0
  foreach row $rows {
    lassign [split $row ,] gx0 gy0 gx1 gy1 value
    if {$gx1 <= $x0 || $gx0 >= $x1 || $gy1 <= $y0 || $gy0 >= $y1} {
      continue
    }
    incr count
    set sum [expr {$sum + $value}]
    set peak [expr {max($peak, $value)}]
  }
  puts $report [format "%s mean %.1f%% peak %.1f%% over %d gcells" [$macro getName] [expr {$sum / max($count, 1)}] $peak $count]
}
close $report
puts [exec cat $report_dir/5_2_macro_congestion.rpt]
report_resources 5_2_global_route
save_stage 5_2_global_route
