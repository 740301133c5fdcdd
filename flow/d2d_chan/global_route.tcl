source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS FF}
load_routed_stage 5_1_cts $corners

# Clock buffers switch every cycle and draw the most current per cell, 16 to 18 uW each. Sign-off
# read static VSS drop over 1% twice on rails that several of them shared: 1.040% where three lay
# within 5.4 um on one row (west edges 103.248, 104.922 and 108.648 um), and, once no rail held
# more than two, 1.032% where the two macro clock buffers of u_ram0 sat 0.76 um apart (36.6 uW).
# A rail carries its current to the M5 straps, 5.4 um apart (pdn.tcl), so a clock buffer whose
# rail holds another within one strap pitch to its west moves two rows, where neither of its rails
# is shared, and detailed placement makes room.
set rail_spread [dbu 5.4]  ;# the strap pitch of pdn.tcl
set rail_share_max 1
set rail_moves_max 200     ;# of 407 clock buffers; more than half means the rule is wrong
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# the clock buffers at or west of inst that share one of its rails within the spread
proc rail_neighbours {inst others} {
  set box [$inst getBBox]
  set rails [list [$box yMin] [$box yMax]]
  set found {}
  foreach other $others {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] > [$box xMin] || [$box xMin] - [$other_box xMin] > $::rail_spread} {
      continue
    }
    if {[$other_box yMin] in $rails || [$other_box yMax] in $rails} {
      lappend found $other
    }
  }
  return $found
}

set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend clock_buffers $inst
  }
}
set rail_moves 0
set rail_rounds 6          ;# detailed placement can shift a moved buffer back beside others
for {set round 0} {$round < $rail_rounds} {incr round} {
  set moved 0
  foreach inst $clock_buffers {
    set neighbours [rail_neighbours $inst $clock_buffers]
    if {[llength $neighbours] < $rail_share_max} {
      continue
    }
    # two rows north, then south, then four, then six, when placement put it back
    lassign [$inst getLocation] x y
    set step [expr {[lindex {2 -2 4 -4 6 -6} $round] * $row_height}]
    if {$y + $step < [$core yMin] || $y + $step + $row_height > [$core yMax]} {
      set step [expr {-$step}]
    }
    $inst setLocation $x [expr {$y + $step}]
    incr moved
    incr rail_moves
    puts "rail spread: [$inst getName] moved [microns $step] um from [join [lmap other $neighbours {$other getName}]]"
    if {$rail_moves > $rail_moves_max} {
      utl::error FLW 60 "more than $rail_moves_max clock buffers moved apart on their rails"
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
}
check_placement -verbose
set rail_left {}
foreach inst $clock_buffers {
  if {[llength [rail_neighbours $inst $clock_buffers]] >= $rail_share_max} {
    lappend rail_left [$inst getName]
  }
}
puts "rail spread: $rail_moves clock buffers moved; [llength $rail_left] with more than $rail_share_max on a rail within [microns $rail_spread] um (inclusive) after detailed placement: $rail_left"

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
# hold at FF: sign-off must keep +2 ps (Edisto-D2D specification, section Margins). Release 1.0's worst,
# +1.3 ps (+0.8 ps in its rebuild from an empty build folder), was fab_rx_ready, now mended inside
# with the SDC's control_hold_guard; its internal paths kept 4.3 ps in the flow's extraction (R8,
# u_link_ctrl/good_map_q[8] to u_lane_restore/raw_q[50]). A margin of 15 ps here added 2,016 hold
# buffers at this stage on R8's placement (60,342 cells against 58,326), so it stays at 10 ps
set hold_margin 10.0
# Timing repair resizes and buffers against Liberty's limits, not the margin above, and hold buffers
# add load: R8's extraction read u_lane_steer's nets at 306.9 ps and u_tx_build/net1513 (a BUFx10
# with 74 loads, placed by placement's repair) at 289 to 308 ps at FF, 96% of the 320 ps limit, and
# revision B's ECO took that net over it. So slew and capacitance are repaired once more after
# timing repair, with a wider slew margin: extraction read high-fanout nets up to 20% above this
# stage's estimate (R6: 12.7%; R8: about 20%), and sign-off wants 95% of the limit at every corner
set final_slew_margin 25  ;# percent below Liberty's limits: 240 ps, and 20% above that is 288 ps
set final_cap_margin 15   ;# percent: sign-off's 95% with the margin of slew's estimate error
# The estimate misses most on nets of many sinks spread over a band, whose far pins the repair
# does not see near the limit: a net of 96 OA211x2 pins in u_ring_seg (one BUFx6f over 32 by
# 16 um) read 251 ps at SS here after the final repair below and 333 ps in the extraction of the
# first build with the ring mends; revision B's miss of release 1.1 was a net of 96 sinks, R6's a
# net of 80 and R8's near miss one of 74. So no signal net keeps more than 64 sinks from here on;
# timing repair follows the split
set max_fanout 64
set_max_fanout $max_fanout [current_design]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
tighten_replay_loop
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
tighten_control_inputs
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
release_control_inputs
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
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
