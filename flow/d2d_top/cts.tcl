source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/scan.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
# the platform's dont-use list, and DFFHQx4 and DFFLQx4, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
# closing notes, asap7: the platform's clock wire (51 ohm/um) is far above the upper layers that the trees
# use. Run T3's extraction of clk_link_spine_0_out (251.9 um, 245.6 of it on M6 under the spine's rule)
# gave 3,295 ohm and 25.5 fF, so the spine's estimate takes 13.1 ohm and 0.101 fF a micron
set clock_wire_resistance 0.0131
set clock_wire_capacitance 0.101
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set chan_master [$db findMaster d2d_chan]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# the west region of place.tcl, whose group the detailed placer keeps other cells out of
set group [$block findGroup top_logic]
set west_box [lindex [[$group getRegion] getBoundaries] 0]
proc join_west {} {
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$::west_box xMin] && $x < [$::west_box xMax] && $y >= [$::west_box yMin] && $y < [$::west_box yMax]} {
      $::group addInst $inst
    }
  }
}

# both clocks: a spine east along the south strip (architecture, Clocks and test; design review DR-7)
set spine_cell [$db findMaster BUFx16f_ASAP7_75t_L]
# architecture, Clocks and test: a BUFx16f about every 250 um
set spine_pitch 250.0
# each partition's clock pin hangs on a tap of its own, as strong as the spine, which also drives a
# placed partition's view, whose clk_link pin carries every register's clock pin (4.2 pF)
set tap_cell [$db findMaster BUFx16f_ASAP7_75t_L]
# the weakest buffer that the dont-use list leaves; each adds about 15 ps at SS
set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
# place.tcl keeps eight rows of 0.27 um free around the clk_link pin's height: clk_link's spine takes
# the pin's row, clk_ring's three rows lower, and the taps the first row above the band
set ring_spine_rows 3
set tap_row_offset 2.7
set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# each new net is named apart from its buffer, since SPEF writes a net's nodes and an instance's pins
# both as NAME:N
proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr {max([ord::dbu_to_microns [$::core xMin]], $x)}]
  $inst setLocation [ord::microns_to_dbu [snap $x $::site_width]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $output setSigType CLOCK
  return $inst
}

# spine buffers from the west edge eastward, the last one short of the farthest load, and a tap under
# each load, fed from the segment that passes under it; loads are {iterm x} pairs
proc build_spine {clock y loads} {
  set port_net [$::block findNet $clock]
  $port_net setSigType CLOCK
  set last_x 0
  foreach load $loads {
    set last_x [expr {max($last_x, [lindex $load 1])}]
  }
  set segments {}
  set input $port_net
  set x [expr {[ord::dbu_to_microns [$::core xMin]] + 1.0}]
  while {$x < $last_x} {
    set name ${clock}_spine_[llength $segments]
    set output [odb::dbNet_create $::block ${name}_out]
    add_buffer $::spine_cell $name $x $y $input $output
    lappend segments [list $x $output]
    set input $output
    set x [expr {$x + $::spine_pitch}]
  }
  set taps {}
  foreach load $loads {
    lassign $load iterm x
    set segment [lindex $segments 0 1]
    foreach candidate $segments {
      if {[lindex $candidate 0] <= $x} { set segment [lindex $candidate 1] }
    }
    set name ${clock}_tap_[llength $taps]
    set output [odb::dbNet_create $::block ${name}_out]
    $iterm disconnect
    $iterm connect $output
    add_buffer $::tap_cell $name [expr {$x - [ord::dbu_to_microns [$::tap_cell getWidth]] / 2}] $::tap_y $segment $output
    lappend taps $name
  }
  return [list [llength $segments] $taps]
}

# latest arrival of the clock's rising edge at a pin, in ps
proc arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*clock prop*" [$path tag]]} { set latest [expr {max($latest, [$path arrival])}] }
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

# mean arrival over the top's register clock pins of one clock, in ps
proc mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[$pin instance] cell] name] eq "d2d_chan"} continue
    set time [arrival $pin]
    if {$time > 0} { lappend times $time }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# delay-matching: buffers in front of each earlier tap, as many as one buffer's measured gain says,
# then one at a time while that brings the tap nearer the latest; the lambda of an entry gives the
# arrival that its tap stands for
proc add_delay {tap_inst} {
  set input [[$tap_inst findITerm A] getNet]
  lassign [$tap_inst getLocation] x y
  set name [$tap_inst getName]_delay_[incr ::delay_index]
  set output [odb::dbNet_create $::block ${name}_out]
  [$tap_inst findITerm A] disconnect
  [$tap_inst findITerm A] connect $output
  add_buffer $::delay_cell $name [expr {[ord::dbu_to_microns $x] - 0.5}] [ord::dbu_to_microns $y] $input $output
}

proc remove_delay {tap_inst} {
  set output [[$tap_inst findITerm A] getNet]
  set buffer [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  [$tap_inst findITerm A] connect $input
  odb::dbNet_destroy $output
}

# whether the cell in front of a tap is one of its delay cells
proc has_delay {tap_inst} {
  foreach iterm [[[$tap_inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match [$tap_inst getName]_delay_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# entries are {tap lambda follow}; a follower (the top's own registers) never sets the target
proc match_taps {entries} {
  set target 0
  foreach entry $entries {
    lassign $entry tap measure follow
    if {!$follow} { set target [expr {max($target, [apply $measure])}] }
  }
  set count 0
  foreach entry $entries {
    lassign $entry tap measure
    set tap_inst [$::block findInst $tap]
    set early [expr {$target - [apply $measure]}]
    # too late: delay cells come off while that brings the tap nearer
    while {$early < 0 && [has_delay $tap_inst]} {
      remove_delay $tap_inst
      incr count -1
      estimate_parasitics -placement
      set later [expr {$target - [apply $measure]}]
      if {abs($later) >= abs($early)} {
        add_delay $tap_inst
        incr count
        estimate_parasitics -placement
        break
      }
      set early $later
    }
    if {$early <= 0} continue
    add_delay $tap_inst
    estimate_parasitics -placement
    set later [expr {$target - [apply $measure]}]
    set gain [expr {$early - $later}]
    if {$gain <= 0 || abs($later) >= abs($early)} {
      remove_delay $tap_inst
      estimate_parasitics -placement
      continue
    }
    incr count
    set more [expr {int(round($later / $gain))}]
    for {set i 0} {$i < $more} {incr i} {
      add_delay $tap_inst
      incr count
    }
    estimate_parasitics -placement
    set early [expr {$target - [apply $measure]}]
    while {$early < -$gain / 2 && [has_delay $tap_inst]} {
      remove_delay $tap_inst
      incr count -1
      estimate_parasitics -placement
      set early [expr {$target - [apply $measure]}]
    }
    while {$early > $gain / 2} {
      add_delay $tap_inst
      incr count
      estimate_parasitics -placement
      set early [expr {$target - [apply $measure]}]
    }
  }
  return $count
}
set delay_index 0

set clock_box [lindex [[lindex [[$block findBTerm clk_link] getBPins] 0] getBoxes] 0]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set spine_y [expr {$core_y0 + floor(([ord::dbu_to_microns [$clock_box yMin]] - $core_y0) / $row_height) * $row_height}]
set ring_spine_y [expr {$spine_y - $ring_spine_rows * $row_height}]
set tap_y [expr {$spine_y + $tap_row_offset}]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# clk_link: the partitions, and a root for the top's own clk_link registers, if any, in the west region
set link_net [$block findNet clk_link]
set link_top_root NULL
foreach iterm [$link_net getITerms] {
  if {[[$iterm getInst] getMaster] ne $chan_master && [$iterm getIoType] eq "INPUT"} {
    if {$link_top_root eq "NULL"} { set link_top_root [odb::dbNet_create $block clk_link_top] }
    $iterm disconnect
    $iterm connect $link_top_root
  }
}
set loads {}
foreach inst $partitions {
  lappend loads [list [$inst findITerm clk_link] [pin_x [$inst findITerm clk_link]]]
}
lassign [build_spine clk_link $spine_y $loads] link_buffers link_taps

# clk_ring: the partitions, and a root for the top's own tree in the west region
set ring_net [$block findNet clk_ring]
set top_root [odb::dbNet_create $block clk_ring_top]
foreach iterm [$ring_net getITerms] {
  if {[[$iterm getInst] getMaster] ne $chan_master && [$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $top_root
  }
}
set loads {}
foreach inst $partitions {
  lappend loads [list [$inst findITerm clk_ring] [pin_x [$inst findITerm clk_ring]]]
}
lassign [build_spine clk_ring $ring_spine_y $loads] ring_buffers ring_taps
set top_tap clk_ring_tap_top
add_buffer $tap_cell $top_tap [expr {[ord::dbu_to_microns [$west_box xMax]] / 2}] $tap_y \
  [[[$block findInst clk_ring_spine_0] findITerm Y] getNet] $top_root
set link_top_tap ""
# the top's clk_link tap takes its clock from the spine this far east and back west through a return
# spine of BUFx16f at the spine's pitch, so that its path holds spine wire as the partitions' do and
# follows them from SS to FF, where wire speeds up less than cells. Run T4's clock-tree trials at
# 495 um: the PHY and fabric inputs' hold at FF -23.1 ps, against -73.6 ps with the tap on the first
# segment and delay cells alone; at 745 um the path alone came 57 ps past its SS target
set link_return_x 495.0
if {$link_top_root ne "NULL"} {
  set link_top_tap clk_link_tap_top
  set top_tap_x [expr {[ord::dbu_to_microns [$west_box xMax]] / 4}]
  set segment_index [expr {int(($link_return_x - [ord::dbu_to_microns [$core xMin]] - 1.0) / $spine_pitch)}]
  set input [[[$block findInst clk_link_spine_$segment_index] findITerm Y] getNet]
  set x $link_return_x
  set index 0
  while {$x > $top_tap_x + $spine_pitch / 2} {
    set output [odb::dbNet_create $block clk_link_return_${index}_out]
    add_buffer $spine_cell clk_link_return_$index $x $tap_y $input $output
    set input $output
    set x [expr {$x - $spine_pitch}]
    incr index
  }
  add_buffer $tap_cell $link_top_tap $top_tap_x $tap_y $input $link_top_root
}
set_propagated_clock [all_clocks]

# the spine's nets wide on the layers it runs on, twice spaced (architecture, Clocks and test: four
# times). The kit's width table allows 1, 5, 9 and more times the minimum on M4 to M7, and the deck's
# W.3 rules bar even multiples, so four times is five; M4 and M5 keep the minimum, since they only
# reach the buffers' pins, where a wide M4 or M5 broke W.3 in run T2
set spine_width_factor 5
create_ndr -name spine -width "M6:M7 *$spine_width_factor" -spacing {M6:M7 *2}
# the top tap's return spine too: without the rule its nets were routed on M4 and M5 and the top's
# clk_link registers came 80 ps later than their target at SS after extraction (run T4's first route)
foreach net [$block getNets] {
  if {[string match clk_link_spine_* [$net getName]] || [string match clk_link_return_* [$net getName]]} {
    assign_ndr -ndr spine -net [$net getName]
  }
}

# the top's registers on the tree builder, below their root; a gated net gets a tree only when it is
# listed (closing notes), so each clock gate's output is
set tree_nets clk_ring_top
if {$link_top_root ne "NULL"} { lappend tree_nets clk_link_top }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
source $::env(TOP_FLOW)/clock_pins.tcl
set clock_nets_before [clock_pin_nets]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -balance_levels \
  -apply_ndr none
# the tree builder puts the clock gates on a tree of their own (CTS-0011, "for macros") and, on run
# T3's placement, left one of the 32 out of its clusters, whatever the cluster size (4, 8 or 32):
# such a pin joins the leaf of the nearest gate or register that shared its net before the tree
rejoin_clock_pins $clock_nets_before
join_west
detailed_placement
estimate_parasitics -placement

# the partition's own tree for a clock: the mean of its view's earliest and latest clock-tree arcs
# (rising edge), which stands for the mean of its registers' arrival
proc internal_latency {clock} {
  set file [open $::chan_views/d2d_chan_$::corner.lib]
  set text [read $file]
  close $file
  set sum 0.0
  foreach side {min max} {
    set pattern [format {pin\("%s"\) \{.*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $clock $side]
    if {![regexp $pattern $text -> latency]} {
      utl::error FLW 22 "the partition's view gives $clock no $side clock-tree arc"
    }
    set sum [expr {$sum + $latency}]
  }
  return [expr {$sum / 2}]
}

# every partition tap drives the same pin through the same wire, so taps are compared at their inputs.
# The top's own registers of a clock stand at their mean, less one tap's own delay and the partition's
# own tree, so that they are balanced to the partitions' registers (architecture, Clocks and test) and
# the port budgets count from one mean
proc tap_entries {clock taps top_tap} {
  set entries {}
  foreach tap $taps {
    lappend entries [list $tap [list {} "arrival \[get_pins $tap/A\]"] 0]
  }
  if {$top_tap ne ""} {
    set tap_delay [expr {[arrival [get_pins "[[lindex $::partitions 0] getName]/$clock"]] - [arrival [get_pins [lindex $taps 0]/A]]}]
    set internal [internal_latency $clock]
    lappend entries [list $top_tap [list {} "expr {\[mean_arrival $clock\] - $tap_delay - $internal}"] 1]
  }
  return $entries
}
set link_delays [match_taps [tap_entries clk_link $link_taps $link_top_tap]]
set ring_delays [match_taps [tap_entries clk_ring $ring_taps $top_tap]]
# legalizing the stacked delay cells lengthens their wires (run T4's first try: the top's registers
# 36 ps late on clk_link and 20 ps on clk_ring), so the taps are matched once more after it
join_west
detailed_placement
estimate_parasitics -placement
incr link_delays [match_taps [tap_entries clk_link $link_taps $link_top_tap]]
incr ring_delays [match_taps [tap_entries clk_ring $ring_taps $top_tap]]
set link_summary "clk_link: $link_buffers spine buffers, [llength $link_taps] taps[expr {$link_top_tap ne "" ? " and the top's root" : ""}], $link_delays delay buffers"
set ring_summary "clk_ring: $ring_buffers spine buffers, [llength $ring_taps] taps and the top's root, $ring_delays delay buffers"
utl::info FLW 20 $link_summary
utl::info FLW 21 $ring_summary

set_propagated_clock [all_clocks]
join_west
detailed_placement
global_connect
check_placement -verbose
check_clock_pins
write_stage cts

# insertion at each partition pin and at the top's registers, on placement parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set report [open $top_dir/reports/cts.txt w]
puts $report $link_summary
puts $report $ring_summary
puts $report "rising-edge arrival at $corner, placement parasitics, late derate, in ps"
foreach clock {clk_link clk_ring} taps [list $link_taps $ring_taps] {
  set pins {}
  set inputs {}
  foreach inst $partitions tap $taps {
    lappend pins [arrival [get_pins "[$inst getName]/$clock"]]
    lappend inputs [arrival [get_pins $tap/A]]
  }
  puts $report [format "  %-9s tap inputs %s, spread %.1f" $clock [join [lmap time $inputs {format %.1f $time}] " "] \
    [expr {[tcl::mathfunc::max {*}$inputs] - [tcl::mathfunc::min {*}$inputs]}]]
  puts $report [format "  %-9s partition pins %s, spread %.1f" $clock [join [lmap time $pins {format %.1f $time}] " "] \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
}
foreach clock {clk_link clk_ring} {
  if {[llength [all_registers -clock [get_clocks $clock] -clock_pins]] == 0} continue
  set internal [internal_latency $clock]
  set pins [lmap inst $partitions {arrival [get_pins "[$inst getName]/$clock"]}]
  puts $report [format "  %-9s the top's registers, mean %.1f; partition pins' mean %.1f and the partition's own tree %.1f: %.1f" \
    $clock [mean_arrival $clock] [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] $internal \
    [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $internal}]]
}
close $report
report_clock_skew -setup > $top_dir/reports/cts_skew.txt
report_clock_latency >> $top_dir/reports/cts_skew.txt
report_worst_slack -max > $top_dir/reports/cts_slack.txt
report_worst_slack -min >> $top_dir/reports/cts_slack.txt
