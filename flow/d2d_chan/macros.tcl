source [file dirname [info script]]/common.tcl
load_stage 2_3_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_width [microns [$core dx]]
set row_bottom [macro_row_bottom]

# the four macros west to east, each flush with the east end of its quarter of the row, so its west
# pin edge faces a channel of its own and the last one meets the core's edge (no short row beside it)
set macros [replay_macros]
set slot_width [expr {$core_width / [llength $macros]}]
set site_width 0.054
set slot 0
foreach macro $macros {
  set macro_width [microns [[$macro getMaster] getWidth]]
  set x [expr {$core_west + ($slot + 1) * $slot_width - $macro_width}]
  set x [expr {$site_width * floor(($x - $core_west) / $site_width) + $core_west}]
  place_macro -macro_name [$macro getName] -location [list $x $row_bottom] -orientation R0
  $macro setPlacementStatus FIRM
  incr slot
}

# room for the revision B patch beside d2d_retry: a region at the mean of the macros' address pins,
# in the channel that holds that point, held at 60% so that 150 new cells fit (Edisto-D2D
# specification, section Floorplan). The placer puts d2d_retry's loop there, beside raddr_in, rather
# than south of the row.
set eco_density 0.60
set eco_aspect 3.0  ;# three times as wide as deep
set retry_area 0.0
set retry_prefixes [unit_instances d2d_retry]
foreach inst [$block getInsts] {
  foreach prefix $retry_prefixes {
    if {[string first $prefix/ [$inst getName]] == 0} {
      set master [$inst getMaster]
      set retry_area [expr {$retry_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}
if {$retry_area == 0.0} {
  error "no d2d_retry cells in the netlist"
}
set address_x 0.0
set address_y 0.0
set address_pins 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[string match raddr_in* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set address_x [expr {$address_x + [microns [$box xMin]]}]
      set address_y [expr {$address_y + [microns [$box yMin]]}]
      incr address_pins
    }
  }
}
set address_x [expr {$address_x / $address_pins}]
set address_y [expr {$address_y / $address_pins}]

# the channel around that point, less the rows that the taps stage cuts beside each macro
set halo_sites 1.62  ;# the 1.08 um halo and an endcap's width
set channel_west [microns [$core xMin]]
set channel_east [microns [$core xMax]]
foreach macro $macros {
  set box [$macro getBBox]
  if {[microns [$box xMax]] <= $address_x} {
    set channel_west [expr {max($channel_west, [microns [$box xMax]] + $halo_sites)}]
  }
  if {[microns [$box xMin]] >= $address_x} {
    set channel_east [expr {min($channel_east, [microns [$box xMin]] - $halo_sites)}]
  }
}
set eco_area [expr {$retry_area / $eco_density}]
set eco_depth [expr {sqrt($eco_area / $eco_aspect)}]
set eco_width [expr {min($eco_area / $eco_depth, $channel_east - $channel_west)}]
set eco_depth [expr {$eco_area / $eco_width}]
set eco_west [expr {min(max($channel_west, $address_x - $eco_width / 2), $channel_east - $eco_width)}]
set eco_south [expr {$address_y - $eco_depth / 2}]
set eco_region [list $eco_west $eco_south [expr {$eco_west + $eco_width}] [expr {$eco_south + $eco_depth}]]
create_blockage -region $eco_region -max_density [expr {100 * $eco_density}]
odb::dbStringProperty_create $block eco_region $eco_region

set channel [open $report_dir/2_4_macros.txt w]
foreach macro $macros {
  set box [$macro getBBox]
  puts $channel [format "%s %s at %.3f %.3f" [$macro getName] [$macro getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $channel [format "d2d_retry cells %.1f um2, region %s at %.0f%%" $retry_area $eco_region [expr {100 * $eco_density}]]
close $channel
puts [exec cat $report_dir/2_4_macros.txt]

report_stage 2_4_macros
save_stage 2_4_macros
