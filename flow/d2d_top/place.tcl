source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/spares.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
# the platform's dont-use list, and DFFHQx4 and DFFLQx4, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}

set block [ord::get_db_block]
set core [$block getCoreArea]
set chan_master [[ord::get_db] findMaster d2d_chan]

# the top's own chains (Edisto-D2D specification, section Clock trees and scan): each plain flop takes the scan flop of its
# drive strength before placement, so that placement sees its size; only QN is kept, so chains
# invert. The reset synchronizers' DFFASRHQNx1 and the clock gates stay out; scan.tcl stitches
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  # spare flops (spares.tcl) stay plain flops, out of the chains
  if {[string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  incr swapped
}
utl::info FLW 11 "$swapped flops swapped for their scan twins"
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# the top's own logic: every cell not placed yet (partitions, taps and end caps are)
set top_logic {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend top_logic $inst }
}

# the west region, up to the first partition's halo (floorplan.tcl)
set halo 2.0
set west_x0 [$core xMin]
set west_y0 [$core yMin]
set west_x1 [expr {[[[lindex $partitions 0] getBBox] xMin] - [ord::microns_to_dbu $halo]}]
set west_y1 [$core yMax]
set region [odb::dbRegion_create $block west]
odb::dbBox_create $region $west_x0 $west_y0 $west_x1 $west_y1
set group [odb::dbGroup_create $region top_logic]
foreach inst $top_logic { $group addInst $inst }

# a buffer at each switching port (sign-off's electrical check); buffer_ports leaves out the clocks and
# the ports under case analysis, which is lifted here because scan_en and test_mode change between modes
unset_case_analysis [get_ports {scan_en test_mode}]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend port_buffers $inst }
}
utl::info FLW 10 "[llength $top_logic] cells of the top's logic in the west region, [llength $port_buffers] port buffers"

# port buffers go to the core's edge next to their pins and stay there through global placement, which
# then places the west region alone; the legaliser packs them along the edge afterwards, and the south
# strip's middle, where the clock spine will run, stays free
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# the detailed placer keeps cells that are not in the group out of its region, so port and repair buffers
# that lie in the west region join it
proc join_west {} {
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $::west_x0 && $x < $::west_x1 && $y >= $::west_y0 && $y < $::west_y1} {
      $::group addInst $inst
    }
  }
}
join_west

# platform PLACE_DENSITY
set place_density 0.60
# the stock 1.05 diverged in the tall, narrow west region (GPL-0307), as the placer's message advises
set max_phi_coef 1.03
global_placement -density $place_density -max_phi_coef $max_phi_coef
foreach inst $port_buffers { $inst setPlacementStatus PLACED }
write_stage global_place


# long nets' repeaters that land over a partition go to its south strip, where the ring and scan returns run
set strip_y [expr {[[[lindex $partitions 0] getBBox] yMin] - [ord::microns_to_dbu [expr {$halo + 0.54}]]}]
proc repeaters_to_strip {} {
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach partition $::partitions {
      set box [$partition getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $inst setLocation $x $::strip_y
        break
      }
    }
  }
}

estimate_parasitics -placement
repair_design
repeaters_to_strip
join_west
detailed_placement

# again, for the nets that legalisation lengthened
estimate_parasitics -placement
repair_design
repeaters_to_strip
join_west
detailed_placement

read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing -setup
join_west
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage placed

set reports $top_dir/reports
estimate_parasitics -placement

# cells by kind
set counts [dict create logic 0 port_buffer 0 repair 0 tap 0 partition 0]
set logic_names [dict create]
foreach inst $top_logic { dict set logic_names [$inst getName] 1 }
set buffer_names [dict create]
foreach inst $port_buffers { dict set buffer_names [$inst getName] 1 }
set west_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {$master eq $chan_master} {
    dict incr counts partition
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {[dict exists $logic_names $name]} {
    set kind logic
  } elseif {[dict exists $buffer_names $name]} {
    set kind port_buffer
  } else {
    set kind repair
  }
  dict incr counts $kind
  set box [$inst getBBox]
  if {[$box xMin] >= $west_x0 && [$box xMax] <= $west_x1} {
    set west_area [expr {$west_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $west_x0)}]
  set x1 [expr {min([$box xMax], $west_x1)}]
  if {$x1 > $x0} { set row_area [expr {$row_area + ($x1 - $x0) * double([$box dy])}] }
}

# port buffers' distance from their pins
set buffer_distance_sum 0
set buffer_distance_max 0
foreach inst $port_buffers {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set pin [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
    set buffer_distance_sum [expr {$buffer_distance_sum + $distance}]
    set buffer_distance_max [expr {max($buffer_distance_max, $distance)}]
  }
}

# worst setup slack by port group
set port_groups [list \
  phy_rx_lane [list -from [get_ports phy_rx_lane*]] \
  phy_tx_lane [list -to [get_ports phy_tx_lane*]] \
  fab_inputs [list -from [get_ports {fab_tx_data* fab_tx_valid* fab_rx_ready*}]] \
  fab_outputs [list -to [get_ports {fab_rx_data* fab_rx_valid* fab_tx_ready*}]] \
  ring_in [list -from [get_ports ring_in*]] \
  ring_out [list -to [get_ports ring_out*]] \
  rst_n [list -from [get_ports rst_n]] \
  clk_ring [list -to [all_registers -clock clk_ring]]]

# clk_link from its pin to each partition's clock pin, as a straight run along the south strip and up
set clock_pin [lindex [[$block findBTerm clk_link] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
# eight rows around the spine's height: BUFx16f taps and a four-times-wide m6 trunk (Edisto-D2D specification, section Clock trees and scan)
set spine_band [ord::microns_to_dbu 2.16]
set spine_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] >= $west_x1 && [$box yMax] > $clock_y - $spine_band / 2 && [$box yMin] < $clock_y + $spine_band / 2} {
      incr spine_cells
    }
  }
}

set report [open $reports/place.txt w]
puts $report "cells"
dict for {kind count} $counts { puts $report [format "  %-12s %6d" $kind $count] }
puts $report [format "west region %.1f x %.1f um, cells %.1f um2 of %.1f um2 of rows: %.1f%%" \
  [ord::dbu_to_microns [expr {$west_x1 - $west_x0}]] [ord::dbu_to_microns [expr {$west_y1 - $west_y0}]] \
  [expr {$west_area / 1e6}] [expr {$row_area / 1e6}] [expr {100.0 * $west_area / $row_area}]]
puts $report [format "cells in the spine's band east of the west region (y %.3f to %.3f um): %d" [ord::dbu_to_microns [expr {$clock_y - $spine_band / 2}]] \
  [ord::dbu_to_microns [expr {$clock_y + $spine_band / 2}]] $spine_cells]
puts $report [format "port buffers %.2f um from their pins on average, %.2f um at most" \
  [ord::dbu_to_microns [expr {$buffer_distance_sum / [llength $port_buffers]}]] [ord::dbu_to_microns $buffer_distance_max]]
puts $report "worst setup slack at $corner, func"
foreach {name arguments} $port_groups {
  set path [lindex [find_timing_paths {*}$arguments -path_delay max] 0]
  set slack [expr {$path eq "" ? "unconstrained" : [format "%.1f ps" [get_property $path slack]]}]
  puts $report [format "  %-12s %s" $name $slack]
}
puts $report "clk_link from the pin at [format "%.3f %.3f" [ord::dbu_to_microns $clock_x] [ord::dbu_to_microns $clock_y]] um"
foreach inst $partitions {
  set box [[$inst findITerm clk_link] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $report [format "  %-24s pin at %8.3f %7.3f um, %7.1f um" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $clock_x) + abs($y - $clock_y)}]]]
}
close $report

report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
