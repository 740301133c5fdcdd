source $::env(TOP_FLOW)/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $cell_lef
read_lef $chan_views/d2d_chan.lef
read_verilog $top_dir/synth.v
link_design d2d_top

set block [ord::get_db_block]
set chan_master [[ord::get_db] findMaster d2d_chan]
set chan_width [ord::dbu_to_microns [$chan_master getWidth]]
set chan_height [ord::dbu_to_microns [$chan_master getHeight]]

# Edisto-D2D specification, section Floorplan: west region for the top's logic
set west_width 40.0
# Edisto-D2D specification, section Targets: plain channels between partitions at most 12 um
set channel_max 12.0
# Edisto-D2D specification, section Floorplan: clock spine, rst_n, scan_en, test_mode and the ring and scan returns
set south_strip 12.0
# the 2 um row halo, then seven rows for a channel's 608 phy port buffers, which fill about one
set north_strip 4.0
# ring and scan returns turn south past the last partition
set east_margin 12.0
# keeps the core grid's straps clear of the pins on the die edge
set core_margin 0.54
# lcm of the site (0.054 um) and the m5 pitch (0.048 um): partitions on the site grid, their pins on the top's tracks
set x_grid 0.432
# lcm of the row (0.27 um) and the m4 pitch (0.048 um)
set y_grid 2.16
# platform MACRO_ROWS_HALO_X and _Y
set halo 2.0
# platform tapcell.tcl; placement rule is 30 um on asap7
set tap_distance 25

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# partitions in channel order, by the port bit that each one's phy_tx_lane[0] drives
set lane_width 304
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $chan_master} continue
  set net [[$inst findITerm "phy_tx_lane\[0\]"] getNet]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq "" || ![regexp {^phy_tx_lane\[(\d+)\]$} [$bterm getName] -> bit]} {
    utl::error FLW 1 "[$inst getName] phy_tx_lane\[0\] reaches no top port"
  }
  lappend partitions [list [expr {$bit / $lane_width}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
set num_ch [llength $partitions]

set chan_pitch [expr {floor(($chan_width + $channel_max) / $x_grid + 1e-9) * $x_grid}]
set channel [expr {$chan_pitch - $chan_width}]
set chan_x0 [snap_up [expr {$core_margin + $west_width}] $x_grid]
set chan_y0 [snap_up [expr {$core_margin + $south_strip}] $y_grid]
set chan_x_end [expr {$chan_x0 + ($num_ch - 1) * $chan_pitch + $chan_width}]
set core_width [snap_up [expr {$chan_x_end + $east_margin - $core_margin}] $x_grid]
set core_height [snap_up [expr {$chan_y0 + $chan_height + $north_strip - $core_margin}] 0.27]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$chan_x0 + $index * $chan_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $chan_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

set report [open $top_dir/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core margin %.3f um" $die_width $die_height $core_margin]
puts $report [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" $chan_width $chan_height $chan_pitch $channel]
puts $report [format "west region %.3f um, first partition at x %.3f um" [expr {$chan_x0 - $core_margin}] $chan_x0]
puts $report [format "south strip %.3f um, partitions at y %.3f um" [expr {$chan_y0 - $core_margin}] $chan_y0]
puts $report [format "north strip %.3f um" [expr {$die_height - $core_margin - $chan_y0 - $chan_height}]]
puts $report [format "east margin %.3f um" [expr {$die_width - $core_margin - $chan_x_end}]]
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  puts $report [format "P%d %s at %.3f %.3f" $index [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

write_stage floorplan
