source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS TT FF}
load_routed_stage 6_final $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set_routing_layers -signal M2-M6 -clock M4-M6

set start_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# the last misses on extracted parasitics. In run R6 the routed layout left 12 pins of
# d2d_lane_steer up to 4.6 ps over Liberty's 320 ps slew at FF; in run R7 one port path,
# fab_rx_ready into u_rx_check, missed hold at FF by 0.9 ps.
remove_fillers
set slew_margin 5  ;# percent, for the difference between this extraction and sign-off's
set cap_margin 5
set hold_margin 5.0  ;# ps; closing notes, asap7: hold inside a block read 4 to 6 ps worse flat
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
set changed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
puts "cells added or resized by repair $changed_cells"
# with nothing to mend, the routed layout stands as it is: no placement, no new route
set route_again [expr {$changed_cells > 0}]
set rerouted 0

if {$route_again} {
  # only new and resized cells move
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # new cells keep two sites from their neighbours: in the first trials a cell that abutted an
  # unchanged scan flop left its SE pin without an access point (DRT-1231)
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  set padding_sites 2
  if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left $padding_sites -right $padding_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # An incremental detailed route on this layout did not converge: in R6 and R7 it stopped on
  # DRT-1231 at untouched scan pins, and after the retry stayed at 25 to 112 violations. So every
  # signal wire is taken off and the layout is routed again from a new global route with the
  # settings of global_route.tcl; R7's full detailed route from its global route ended clean.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set layer_adjustment 0.25  ;# as in global_route.tcl
  set_global_routing_layer_adjustment M2-M6 $layer_adjustment
  global_route -congestion_report_file $report_dir/6_2_congestion.rpt
  # the router can stop with DRT-1231 on a pin of a cell that nothing touched (closing notes of
  # the sign-off tool, ECOs); the nets of the pins that it names lose their wires and the router
  # starts again
  set route_attempts 4
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $report_dir/6_2_route_attempt_$attempt.log
    if {![catch {tee -file $attempt_log [list detailed_route -verbose 1 -output_drc $report_dir/6_2_route_drc.rpt]} message]} {
      break
    }
    if {$attempt == $route_attempts || ![string match *DRT-1231* $message] || ![file exists $attempt_log]} {
      error "detailed route failed on attempt $attempt: $message"
    }
    set channel [open $attempt_log]
    set text [read $channel]
    close $channel
    set cleared 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr rerouted
      }
    }
    puts "detailed route attempt $attempt stopped on DRT-1231; $cleared nets lose their wires"
    if {!$cleared} {
      error "detailed route stopped on DRT-1231 and no named net had a wire left to remove"
    }
  }
}

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
check_placement -verbose
global_connect

set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $filler_cells} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set markers 0
if {[file exists $report_dir/6_2_route_drc.rpt]} {
  set channel [open $report_dir/6_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $report_dir/6_2_fix.rpt w]
puts $channel "stage 6_2_fix"
puts $channel "cells added $added, resized $resized, nets routed again $rerouted"
puts $channel "router violations $markers"
close $channel
puts [exec cat $report_dir/6_2_fix.rpt]
report_resources 6_2_fix
save_stage 6_2_fix
