source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS TT FF}
load_routed_stage 6_final $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set_routing_layers -signal M2-M6 -clock M4-M6

# each net's pins with their cells' masters and places, so that every net that a repair touches
# can be found afterwards and routed again
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set start_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]

# the last slew and capacitance misses on extracted parasitics: in run R6 the routed layout left
# 12 pins of d2d_lane_steer up to 4.6 ps over Liberty's 320 ps slew at FF. Setup and hold passed
# sign-off there, so timing repair is left out to keep the change small.
remove_fillers
global_route -start_incremental
set slew_margin 5  ;# percent, for the difference between this extraction and sign-off's
set cap_margin 5
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

  # wires of every net whose pins changed are taken off, so the router builds them again
  set after [net_signatures]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $after $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  # the router also loses pin access next to a changed cell (DRT-1231 on a net that repair never
  # touched), so the nets of every cell within a few sites of a changed one are routed again too
  set access_margin 1.0  ;# um, about 18 sites and one row on each side
  set changed_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - [dbu $access_margin]}] [expr {[$box yMin] - [dbu $access_margin]}] \
        [expr {[$box xMax] + [dbu $access_margin]}] [expr {[$box yMax] + [dbu $access_margin]}]]
    }
  }
  set neighbours 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach changed $changed_boxes {
      lassign $changed x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr rerouted
        }
      }
      incr neighbours
      break
    }
  }
  puts "cells beside a changed cell $neighbours"
  global_route -end_incremental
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

} else {
  global_route -end_incremental
  set rerouted 0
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
