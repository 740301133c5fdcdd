source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/../spares_common.tcl
load_stage 3_pdn

# Spare cells for metal-only ECOs (Edisto-D2D specification, section Spare cells): clusters of twelve
# cells, placed FIXED after the power grid so that global placement flows around them, over the lane
# band, in the macro channels, over the flit band and beside d2d_retry, so that no standard cell is
# more than 15 um from a cluster. flow/spares_common.tcl builds and places each cluster.

set block [ord::get_db_block]
set core [$block getCoreArea]
set reach_limit 15.0   ;# um, Edisto-D2D specification, section Spare cells: no standard cell further from a cluster
# lane band, 76.7 um deep: 7 columns by 4 rows, pitch 20.9 x 19.2 um, so a point between four
# clusters lies 14.2 um from them; 8 x 4 would add four clusters for 13.3 um
set lane_columns 7
set lane_rows 4
# flit band, 17.3 um deep: one row at mid-height, 8.7 um from both edges, so 8 columns (pitch
# 18.3 um) leave 12.6 um between two clusters
set flit_columns 8
# each macro channel, 28.3 x 28.0 um between a macro's pin edge and the macro or core edge west of
# it: three clusters across at mid-height. Two at a quarter and three quarters of its height left
# 15.2 um at the core's west edge in a trial of the plan (points every 0.5 um).
set channel_clusters 3
set eco_gap 0.54       ;# um, two rows between the ECO region and a cluster beside it
set macro_halo 1.08    ;# taps.tcl: rows end this far from each macro's pin edge
set sample_step 1.08   ;# um between the points at which the plan's reach is estimated
set sample_rows 2      ;# every second row

proc um {dbu} { return [microns $dbu] }

# targets: name area x y (um)
set targets {}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_width [expr {$core_x1 - $core_x0}]
lassign [dict get [bands] lane] lane_top lane_bottom
lassign [dict get [bands] flit] flit_top flit_bottom
lassign [dict get [bands] macro] row_top row_bottom
foreach name {lane_top lane_bottom flit_top flit_bottom row_top row_bottom} {
  set $name [um [set $name]]
}
set index 0
for {set row 0} {$row < $lane_rows} {incr row} {
  for {set column 0} {$column < $lane_columns} {incr column} {
    lappend targets [list lane[format %02d $index] lane \
      [expr {$core_x0 + ($column + 0.5) * $core_width / $lane_columns}] \
      [expr {$lane_bottom + ($row + 0.5) * ($lane_top - $lane_bottom) / $lane_rows}]]
    incr index
  }
}
for {set column 0} {$column < $flit_columns} {incr column} {
  lappend targets [list flit$column flit [expr {$core_x0 + ($column + 0.5) * $core_width / $flit_columns}] \
    [expr {($flit_top + $flit_bottom) / 2}]]
}

# channels west of each macro; a target inside the ECO region (macros.tcl, eco_region) moves beside
# it, north first, then south, at the region's centre
lassign [[odb::dbStringProperty_find $block eco_region] getValue] eco_x0 eco_y0 eco_x1 eco_y1
set row_mid [expr {($row_top + $row_bottom) / 2}]
set west $core_x0
set channel 0
set eco_sides {retryn retrys}
foreach macro [replay_macros] {
  set box [$macro getBBox]
  set east [expr {[um [$box xMin]] - $macro_halo}]
  for {set k 0} {$k < $channel_clusters} {incr k} {
    set x [expr {$west + ($k + 0.5) * ($east - $west) / $channel_clusters}]
    set y $row_mid
    set name chan$channel$k
    set area channel
    if {$x >= $eco_x0 && $x <= $eco_x1 && $y >= $eco_y0 && $y <= $eco_y1 && [llength $eco_sides]} {
      set eco_sides [lassign $eco_sides name]
      set area retry
      set x [expr {($eco_x0 + $eco_x1) / 2}]
      set y [expr {$name eq "retryn" ? $eco_y1 + $eco_gap + 0.54 : $eco_y0 - $eco_gap - 0.54}]
    }
    lappend targets [list $name $area $x $y]
  }
  set west [expr {[um [$box xMax]] + $macro_halo}]
  incr channel
}

# place them
lassign [spares::row_map $block] rows site_width row_height
set taken [spares::occupancy $block $rows $row_height]
set limits [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set placed {}
foreach target $targets {
  lassign $target name area x y
  set insts [spares::create_cluster $block $name flop]
  set box [spares::place_cluster $block $insts [dbu $x] [dbu $y] $limits {} taken $rows $site_width $row_height]
  lappend placed [list $name $area $box [llength $insts]]
}

# the plan's reach: the largest distance from a point of the rows to the nearest cluster
set reach 0.0
set reach_at {}
set row_keys [lsort -integer [dict keys $rows]]
set step [dbu $sample_step]
for {set k 0} {$k < [llength $row_keys]} {incr k $sample_rows} {
  set y [expr {[lindex $row_keys $k] + $row_height / 2}]
  set near [lmap entry $placed {
    set box [lindex $entry 2]
    expr {abs(([lindex $box 1] + [lindex $box 3]) / 2 - $y) < [dbu [expr {2 * $reach_limit}]] ? $box : [continue]}
  }]
  foreach segment [dict get $rows [lindex $row_keys $k]] {
    lassign $segment x0 x1
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set nearest 1e18
      foreach box $near {
        set nearest [expr {min($nearest, [spares::box_distance $x $y $box])}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set reach_at [list [um $x] [um $y]]
      }
    }
  }
}
set reach [um $reach]

# utilization: cell area and macros over the core, as floorplan.tcl sized it
set cell_area 0.0
set spare_area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_physical_only $inst]} continue
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[spares::is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
  }
}
set macro_area 0.0
foreach macro [replay_macros] {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set channel [open $report_dir/3_2_spares.txt w]
puts $channel [format "spare clusters %d, cells %d (tie cells included)" [llength $placed] [tcl::mathop::+ {*}[dict values $kinds]]]
dict for {master count} $kinds {
  puts $channel [format "  %-24s %4d" $master $count]
}
foreach entry $placed {
  lassign $entry name area box count
  puts $channel [format "cluster %-7s %-7s %7.3f %7.3f to %7.3f %7.3f um, %d cells" $name $area \
    {*}[lmap v $box {um $v}] $count]
}
puts $channel [format "plan's reach %.2f um at %.2f %.2f um (limit %.1f um; points every %.2f um on every %d rows)" \
  $reach {*}$reach_at $reach_limit $sample_step $sample_rows]
puts $channel [format "utilization %.2f%% with spares (%.1f um2 of them), %.2f%% without; core %.3f x %.3f um" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $spare_area \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}] [um [$core dx]] [um [$core dy]]]
close $channel
puts [exec cat $report_dir/3_2_spares.txt]
if {$reach > $reach_limit} {
  error [format "spare clusters: the plan leaves a point %.2f um from the nearest cluster (limit %.1f um)" $reach $reach_limit]
}

# no global_connect: the spares' supplies are connected as they are made (flow/spares_common.tcl)
report_stage 3_2_spares
save_stage 3_2_spares
