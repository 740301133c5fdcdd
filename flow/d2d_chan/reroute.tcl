source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_common.tcl
set corners {SS TT FF}
load_routed_stage 6_2_fix $corners
set_routing_layers -signal M2-M6 -clock M4-M6

# The fix stage routes the whole layout again, and its router can leave a net whose far pins sit
# behind a long resistive run: in run R7 one net of d2d_bond_mon, a BUFx10 driving 94 pins, read
# 388 ps at 38 of them against Liberty's 320 ps at FF, while its capacitance matched the earlier
# route's. Every net with a pin over the limit less this margin loses its wires and is routed
# again from its guide, until none is left.
set slew_limit 320.0  ;# ps, Liberty's max_transition of the cells in every corner
set slew_margin 5     ;# percent, for the difference between this extraction and sign-off's
set reroute_rounds 3

proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

proc slew_nets {} {
  set report $::report_dir/6_2_reroute_slew.rpt
  set_max_transition [expr {$::slew_limit * (1.0 - $::slew_margin / 100.0)}] [current_design]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set split [string last / $pin]
    if {$split < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      error "the slew report names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set rerouted {}
set markers 0
# the database is saved ahead of each extraction, which drops the router's patches from it (final.tcl)
for {set round 1} {1} {incr round} {
  save_stage 6_2_reroute
  extract_corners 6_2_reroute
  set nets [slew_nets]
  puts "reroute round $round: [dict size $nets] nets with a pin over [expr {100 - $slew_margin}]% of the slew limit"
  if {![dict size $nets]} {
    break
  }
  if {$round > $reroute_rounds} {
    error "[dict size $nets] nets still over the slew limit after $reroute_rounds rounds: [dict keys $nets]"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  detailed_route -verbose 1 -output_drc $report_dir/6_2_reroute_drc.rpt
  set markers 0
  if {[file exists $report_dir/6_2_reroute_drc.rpt]} {
    set channel [open $report_dir/6_2_reroute_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  if {$markers} {
    error "the router left $markers violations in round $round"
  }
}
file delete $build_dir/6_2_reroute.spef

set channel [open $report_dir/6_2_reroute.rpt w]
puts $channel "stage 6_2_reroute"
puts $channel "nets routed again [dict size $rerouted]: [dict keys $rerouted]"
puts $channel "router violations $markers"
close $channel
puts [exec cat $report_dir/6_2_reroute.rpt]
report_resources 6_2_reroute
