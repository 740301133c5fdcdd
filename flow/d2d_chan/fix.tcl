source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS TT FF}
load_routed_stage 6_final $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The last hold misses on the extracted layout, mended without routing. Run R7 left one port path,
# fab_rx_ready into u_rx_check/out_count_q[1], 0.9 ps short of hold at FF in sign-off and 0.15 ps
# over it here. A new cell needs the detailed router, and its incremental runs on this layout
# stopped with DRT-1231 on untouched scan pins in R6 and R7; a full new route left a net of 94
# pins 68 ps over the slew limit. So a buffer on the path becomes the hold buffer of the same
# width, whose pins hold the router's access points: the wires stay as they are.
set hold_margin 5.0    ;# ps; sign-off read this path 1.0 ps worse than this session
set setup_margin 10.0  ;# ps of setup slack that a swap must leave on its own paths
set slew_limit 320.0   ;# ps, Liberty's max_transition of the cells
set slew_margin 0      ;# percent; in R6 sign-off read the same slews as this extraction, to 0.1 ps
# buffers and the delay buffers of the same width (asap7sc7p5t_28_L LEF: BUFx2 and HB2xp67 are
# 0.27 um, BUFx3 and HB3xp67 0.324 um); the platform's dont-use list bars HB* from the repair
# commands only
set hold_twins {BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx3_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set swap_rounds 20

# slew and capacitance must already pass: this stage cannot route
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_2_fix_electrical.rpt
set channel [open $report_dir/6_2_fix_electrical.rpt]
set violators [regexp -all -line {\(VIOLATED\)} [read $channel]]
close $channel
if {$violators} {
  error "$violators slew or capacitance misses on 6_final ($report_dir/6_2_fix_electrical.rpt): they need a new route"
}

# every access point that the router used on the old master lies on the same pin of the new one
proc pins_hold_access {inst master} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      return 0
    }
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
      return 0
    }
    foreach point $points {
      lassign [$point getPoint] x y
      set inside 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq [$point getLayer] && $x >= [$box xMin] && $x <= [$box xMax]
              && $y >= [$box yMin] && $y <= [$box yMax]} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  puts "swap round $round: [llength $ends] endpoints under $hold_margin ps of hold slack"
  if {![llength $ends]} {
    break
  }
  # one swap a round: the paths found before a swap point into the timing graph that it changes
  set candidates {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst ne "NULL" && $sta_inst ne [sta::top_instance]} {
        lappend names [get_full_name $sta_inst]
      }
    }
    lappend candidates $names
  }
  set progress 0
  foreach names $candidates {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set old [[$inst getMaster] getName]
      if {![dict exists $hold_twins $old]} {
        continue
      }
      set new_master [$db findMaster [dict get $hold_twins $old]]
      if {[$new_master getWidth] != [[$inst getMaster] getWidth] || ![pins_hold_access $inst $new_master]} {
        continue
      }
      set hold_before [sta::worst_slack -min]
      $inst swapMaster $new_master
      if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_before} {
        $inst swapMaster [$db findMaster $old]
        continue
      }
      dict set swapped [$inst getName] [list $old [dict get $hold_twins $old]]
      incr progress
      break
    }
    if {$progress} {
      break
    }
  }
  if {!$progress} {
    break
  }
}
set hold_left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]]

set channel [open $report_dir/6_2_fix.rpt w]
puts $channel "stage 6_2_fix"
puts $channel "cells swapped [dict size $swapped], none added, no wire changed"
dict for {name masters} $swapped {
  puts $channel "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
puts $channel "endpoints under $hold_margin ps of hold slack after the swaps $hold_left"
puts $channel [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts [exec cat $report_dir/6_2_fix.rpt]
report_resources 6_2_fix
save_stage 6_2_fix
