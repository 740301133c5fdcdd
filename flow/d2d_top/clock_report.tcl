# Clock arrivals of one stage's database at one corner (TOP_CORNER), on placement parasitics: the
# partitions' clock pins, the taps' inputs, the top's own registers, and the block-wide range that
# the partitions' views give (their clock-tree arcs). Each corner runs in a session of its own, so
# that no view carries another corner's delays. TOP_STAGE names the database (cts, repaired, ...).
source $::env(TOP_FLOW)/setup.tcl
set stage $::env(TOP_STAGE)
read_db $top_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
# cts.tcl's clock wire, from run T3's extraction of the spine (13.1 ohm and 0.101 fF a micron)
set clock_wire_resistance 0.0131
set clock_wire_capacitance 0.101
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set chan_master [[ord::get_db] findMaster d2d_chan]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

proc ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 30 "no arrival at [get_full_name $pin]"
  }
  return $arrival
}

# the view's arc at the transition of the first partition's clock pin on this estimate
source $::env(TOP_FLOW)/view_arcs.tcl
proc view_arc {clock side} {
  set pin_slew [get_property [get_pins "[[lindex $::partitions 0] getName]/$clock"] slew_max_rise]
  return [view_clock_arc $::chan_views/d2d_chan_$::corner.lib $clock $side $pin_slew]
}

set report [open $top_dir/reports/clock_${stage}_$corner.txt w]
puts $report "stage $stage, corner $corner, placement parasitics, late arrival of the rising edge, ps"
foreach clock {clk_link clk_ring} {
  set pins [lmap inst $partitions {ps [get_pins "[$inst getName]/$clock"]}]
  set low [view_arc $clock min]
  set high [view_arc $clock max]
  set top_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[$pin instance] cell] name] eq "d2d_chan"} continue
    lappend top_pins [ps $pin]
  }
  set pin_min [tcl::mathfunc::min {*}$pins]
  set pin_max [tcl::mathfunc::max {*}$pins]
  puts $report [format "%s partition pins %s; spread %.1f" $clock [join [lmap t $pins {format %.1f $t}] " "] [expr {$pin_max - $pin_min}]]
  set earliest [expr {$pin_min + $low}]
  set latest [expr {$pin_max + $high}]
  if {[llength $top_pins]} {
    set top_min [tcl::mathfunc::min {*}$top_pins]
    set top_max [tcl::mathfunc::max {*}$top_pins]
    set top_mean [expr {[tcl::mathop::+ {*}$top_pins] / [llength $top_pins]}]
    puts $report [format "%s top registers %d: %.1f to %.1f, mean %.1f" $clock [llength $top_pins] $top_min $top_max $top_mean]
    set earliest [expr {min($earliest, $top_min)}]
    set latest [expr {max($latest, $top_max)}]
  }
  puts $report [format "%s view's tree %.1f to %.1f; block registers about %.1f to %.1f, skew about %.1f" \
    $clock $low $high $earliest $latest [expr {$latest - $earliest}]]
}
close $report
puts [exec cat $top_dir/reports/clock_${stage}_$corner.txt]
