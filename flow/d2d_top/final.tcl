source $::env(TOP_FLOW)/setup.tcl
# the routed database, or the ECO's (eco.tcl) when TOP_FINAL_INPUT names it
set final_input routed
if {[info exists ::env(TOP_FINAL_INPUT)]} { set final_input $::env(TOP_FINAL_INPUT) }
read_db $top_dir/$final_input.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set reports $top_dir/reports
set block [ord::get_db_block]

# written before extraction, which drops the router's patches (closing notes)
write_db $top_dir/final.odb
write_def $top_dir/final.def
write_verilog $top_dir/final.v

# the platform's extraction rules, one set for every corner (signoff help timing)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/final.spef
# closing notes: read the SPEF once per corner, or the fast corner's hold is off
foreach view $corners {
  read_spef -corner $view $top_dir/final.spef
}


file delete $reports/final.txt
foreach view $corners {
  set file [open $reports/final.txt a]
  puts $file $view
  close $file
  report_checks -path_delay max -scenes $view -format slack_only >> $reports/final.txt
  report_checks -path_delay min -scenes $view -format slack_only >> $reports/final.txt
}
report_tns >> $reports/final.txt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# insertion and skew: the partitions' clock pins and the top's registers, per corner
set chan_master [[ord::get_db] findMaster d2d_chan]
proc arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*clock prop*" [$path tag]] && [lindex [$path tag] 1] eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $times
}
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
# the partition's own tree at a corner: its view's earliest and latest clock-tree arcs (rising edge),
# at the transition of the first partition's clock pin (the worst over this session's corners)
source $::env(TOP_FLOW)/view_arcs.tcl
proc internal_tree {clock view} {
  set pin_slew [get_property [get_pins "[lindex $::partitions 0]/$clock"] slew_max_rise]
  set times {}
  foreach side {min max} {
    lappend times [view_clock_arc $::chan_views/d2d_chan_$view.lib $clock $side $pin_slew]
  }
  return $times
}
sta::worst_slack_cmd max
set report [open $reports/final_clocks.txt w]
puts $report "rising-edge clock arrival in ps, extracted parasitics, early and late derates"
foreach view $corners {
  foreach clock {clk_link clk_ring} {
    set line {}
    foreach name $partitions {
      set times [arrivals [get_pins $name/$clock] $view]
      lappend line [expr {[llength $times] ? [format "%.1f" [tcl::mathfunc::max {*}$times]] : "none"}]
    }
    puts $report [format "%s %-9s partition pins, late: %s" $view $clock [join $line " "]]
    lassign [internal_tree $clock $view] early late
    puts $report [format "%s %-9s inside the partition (its view): %.1f to %.1f" $view $clock $early $late]
  }
  foreach clock {clk_link clk_ring} {
    set low 1e9
    set high 0
    set sum 0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[[[$pin instance] cell] name] eq "d2d_chan"} continue
      set times [arrivals $pin $view]
      if {![llength $times]} continue
      set low [expr {min($low, [tcl::mathfunc::min {*}$times])}]
      set high [expr {max($high, [tcl::mathfunc::max {*}$times])}]
      set sum [expr {$sum + [tcl::mathfunc::max {*}$times]}]
      incr count
    }
    if {!$count} continue
    puts $report [format "%s %-9s the top's %d registers: earliest %.1f, latest %.1f, mean late %.1f" \
      $view $clock $count $low $high [expr {$sum / $count}]]
  }
}
close $report
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency >> $reports/final_skew.txt

# the spines' layers
set spine_nets {}
foreach net [$block getNets] {
  if {[string match clk_*_spine_*_out [$net getName]]} { lappend spine_nets [$net getName] }
}
if {[catch {report_wire_length -net $spine_nets -detailed_route -verbose -file $reports/final_spines.csv} message]} {
  utl::warn FLW 40 "spine wire report: $message"
}
