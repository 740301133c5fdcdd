source [file dirname [info script]]/common.tcl
load_stage 2_1_scan

set block [ord::get_db_block]
set utilization 0.50  ;# specification targets: partition utilization 50%, macros counted
set core_margin 1.08  ;# four rows around the core for the endcaps and the edge pins' access
set site_name asap7sc7p5t
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# areas from the scan netlist, so the scan flops are counted
set cell_area 0.0
set lane_area 0.0
set lane_prefixes [unit_instances [lane_units]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  foreach prefix $lane_prefixes {
    if {[string first $prefix/ [$inst getName]] == 0} {
      set lane_area [expr {$lane_area + $area}]
      break
    }
  }
}
set macros [replay_macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# outline: the core of release 1.1, where 50% utilization with the macros at about 1.2:1 gave 2,716 sites
# by 452 rows. It stays fixed, because the top's floorplan and the sign-off goal on the die area
# (18,500 um2) are built around it. The RTL mends after release 1.1 grew the cell area by 0.2%, and
# the outline derived from it came out one row taller (die 148.716 x 124.470 um, 18,511 um2).
set core_sites 2716
set core_rows 452
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# bands: the lane and flit bands at one density, with the macro row's channels counted in the flit band
set macro_row_free [expr {$core_width * $macro_height - $macro_area}]
set band_density [expr {$cell_area / ($core_width * ($core_height - $macro_height) + $macro_row_free)}]
set flit_minimum 10.0  ;# Edisto-D2D specification, section Floorplan: fabric flops within 10 um of the south pins
set lane_height [expr {$lane_area / $band_density / $core_width}]
set flit_height [expr {$row_height * round(($core_height - $macro_height - $lane_height) / $row_height)}]
set flit_height [expr {max($flit_height, $flit_minimum)}]
set lane_height [expr {$core_height - $macro_height - $flit_height}]
set macro_row_bottom [expr {$core_margin + $flit_height}]
odb::dbDoubleProperty_create $block macro_row_bottom $macro_row_bottom

set channel [open $report_dir/2_2_floorplan.txt w]
puts $channel [format "cell area %.1f um2, lane band cells %.1f um2, macros %.1f um2" $cell_area $lane_area $macro_area]
puts $channel [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $channel [format "lane band %.2f um, macro row %.2f um, flit band %.2f um" $lane_height $macro_height $flit_height]
puts $channel [format "band density %.1f%%" [expr {100.0 * $band_density}]]
puts $channel [format "utilization %.2f%% with the macros (%.1f um2 of core at %.0f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $derived_area [expr {100.0 * $utilization}]]
close $channel
puts [exec cat $report_dir/2_2_floorplan.txt]

report_stage 2_2_floorplan
save_stage 2_2_floorplan
