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
# width, where every point at which a wire meets its pins lies on the new cell's pins: the wires
# stay as they are. In a first trial that checked only the router's access points, LVS found one
# such swap open (u_tx_build/hold6818, whose wire met BUFx2's Y where HB2xp67 has none).
set hold_margin 5.0    ;# ps; sign-off read this path 1.0 ps worse than this session
set setup_margin 10.0  ;# ps of setup slack that a swap must leave on its own paths
# R7's one swap was the input buffer of fab_rx_ready (input3218, four loads), which also feeds
# u_rx_check/out_read_q: in the flat check of T14 that path missed setup at SS by 14.2 ps, though
# the partition alone kept 55.8 ps. The top's port and hold buffers took 49 ps more than the port
# budget allows for, and the partition's views carry no on-chip variation (write_timing_model sets
# the derates aside), about 21 ps on this path. So a swap on a path from an input port must leave
# that path this much setup slack, and the buffer nearest the failing endpoint is tried first.
set port_setup_margin 75.0  ;# ps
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

# the M1 points where the routed wires meet a cell's pins, read from the layout's DEF: vias from M1,
# the ends of M1 segments and the centres of M1 patches, in the master's coordinates
proc pin_contacts {inst net} {
  set script {/^NETS / {nets = 1} nets && index($0, ENVIRON["NET_LINE"]) == 1 {found = 1} found {print} found && /;/ {exit}}
  set text [exec env "NET_LINE=    - [$net getName] " awk $script $::build_dir/6_final.def]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set points {}
  foreach line [split $text \n] {
    set found {}
    if {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) VIA12} $line -> x y]} {
      lappend found $x $y
    } elseif {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> x y x2 y2]} {
      lappend found $x $y [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
    } elseif {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y a b c d]} {
      lappend found [expr {$x + ($a + $c) / 2}] [expr {$y + ($b + $d) / 2}]
    }
    foreach {x y} $found {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      switch $orient {
        R0 { lappend points [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]] }
        MX { lappend points [list [expr {$x - $origin_x}] [expr {$height - ($y - $origin_y)}]] }
        default { return -code error "orientation $orient" }
      }
    }
  }
  return $points
}

# every point where a wire meets a signal pin of the old master lies on that pin of the new one
proc pins_hold_wires {inst master} {
  if {[$inst getOrient] ni {R0 MX}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$master findMTerm [[$iterm getMTerm] getName]]
    if {$mterm eq "NULL"} {
      return 0
    }
    set points [pin_contacts $inst $net]
    if {![llength $points]} {
      return 0
    }
    foreach point $points {
      lassign $point x y
      set inside 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M1" && $x >= [$box xMin] && $x <= [$box xMax]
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

# the worst setup slack of the paths from input ports through a cell's output
proc port_setup_slack {name} {
  set ends [find_timing_paths -from [all_inputs] -through [get_pins $name/Y] -path_delay max]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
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
    lappend candidates [lreverse $names]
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
      if {[$new_master getWidth] != [[$inst getMaster] getWidth] || ![pins_hold_wires $inst $new_master]} {
        continue
      }
      set hold_before [sta::worst_slack -min]
      $inst swapMaster $new_master
      if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_before
          || [port_setup_slack $name] < $port_setup_margin} {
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

# Setup on the routed layout: run R11's flow and sign-off both read 3.2 ps at SS, on the reset's
# fan-out from u_reset_link/u_second into u_lane_restore/raw_q[27], under the partition's band of
# 5 ps (Edisto-D2D specification, section Margins). The cells on the failing paths become their SLVT
# twins (vt_swap.tcl), as revision B's ECO does, until setup keeps setup_swap_target; a swap that
# takes hold under the hold margin, or under the hold that the layout already had, goes back
set setup_swap_target 10.0  ;# ps: the band of 5 ps and 5 ps for a rebuild's spread
set setup_swap_rounds 40
set database $db
source [file dirname [info script]]/vt_swap.tcl
lassign [swap_to_slvt $setup_swap_target [expr {min([sta::worst_slack -min], $hold_margin)}] $setup_swap_rounds] \
  setup_before_swaps hold_before_swaps setup_after_swaps hold_after_swaps slvt_swapped slvt_refused

set channel [open $report_dir/6_2_fix.rpt w]
puts $channel "stage 6_2_fix"
puts $channel "cells swapped for hold [dict size $swapped], none added, no wire changed"
dict for {name masters} $swapped {
  puts $channel "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
puts $channel "endpoints under $hold_margin ps of hold slack after the swaps $hold_left"
puts $channel [format "setup at SS %.1f ps before the SLVT swaps, %.1f ps after (target %.1f ps); cells swapped to SLVT %d" \
  $setup_before_swaps $setup_after_swaps $setup_swap_target [dict size $slvt_swapped]]
dict for {name masters} $slvt_swapped {
  puts $channel "  $name [join $masters { -> }]"
}
puts $channel "cells left as they were [dict size $slvt_refused]"
dict for {name reason} $slvt_refused {
  puts $channel "  $name: $reason"
}
puts $channel [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts [exec cat $report_dir/6_2_fix.rpt]
report_resources 6_2_fix
save_stage 6_2_fix
