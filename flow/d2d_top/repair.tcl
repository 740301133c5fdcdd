source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
# as cts.tcl: run T3's extraction of the clk_link spine
set clock_wire_resistance 0.0131
set clock_wire_capacitance 0.101
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement

set block [ord::get_db_block]
set group [$block findGroup top_logic]
set west_box [lindex [[$group getRegion] getBoundaries] 0]
# repair also drops buffers west of the core's edge (beside the west pins) and in the row halo before
# the first partition, where no row lies outside the region (run T4: DPL-0036 on 7 hold buffers of
# scan_in[18:17] and of P0's ring inputs), so every cell west of the first partition joins the group
set first_partition_x 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "d2d_chan"} { set first_partition_x [expr {min($first_partition_x, [[$inst getBBox] xMin])}] }
}
proc join_west {} {
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $::first_partition_x} {
      $::group addInst $inst
    }
  }
}

# the clock trees stay as cts.tcl built them; repair works on data nets at the slow and fast corners
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend held $net }
}

foreach net $held { $net setDoNotTouch 1 }

# locked limits: 8 ps of hold uncertainty is in the SDC; 10 ps more for routing, which the placement
# estimate leaves out (closing notes: a margin left nothing at sign-off on other kits at 30 ps)
set hold_margin 10.0
# setup margin for the same reason, kept small since the top's paths are short
set setup_margin 5.0
# percent below Liberty's 320 ps: run T3's routed long wires came out up to 3.2% over at FF
set slew_margin 15
# repair_design leaves nets under case analysis alone, and scan_en reaches every scan flop's SE (run
# T4's first route: 37 ns of slew on one unbuffered net), so case analysis is lifted for it and held
# again, as the SDC holds it in func, for timing repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# buffers that repair drops over a partition go to the strip beside its nearer edge, north or south,
# since the legaliser moves a cell at most 100 rows (27 um) and a partition is 124.2 um tall
set chan_master [[ord::get_db] findMaster d2d_chan]
set strip_gap [ord::microns_to_dbu 2.54]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} { lappend partition_boxes [$inst getBBox] }
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        $inst setLocation $x [expr {[$box yMin] - $strip_gap}]
      } else {
        $inst setLocation $x [expr {[$box yMax] + $strip_gap - [[$inst getMaster] getHeight]}]
      }
      incr moved
      break
    }
  }
}
utl::info FLW 31 "$moved cells moved off the partitions to the strips"
join_west
detailed_placement
check_placement -verbose
foreach net $held { $net setDoNotTouch 0 }
write_stage repaired

estimate_parasitics -placement
set reports $top_dir/reports
file delete $reports/repair.txt
foreach view $corners {
  set file [open $reports/repair.txt a]
  puts $file $view
  close $file
  report_checks -path_delay max -scenes $view -format slack_only >> $reports/repair.txt
  report_checks -path_delay min -scenes $view -format slack_only >> $reports/repair.txt
}
report_tns >> $reports/repair.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/repair_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/repair_paths.txt
