source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/../spares_common.tcl
read_db $top_dir/pdn.odb

# Spare cells for metal-only ECOs (Edisto-D2D specification, section Spare cells), placed FIXED after the
# power grid so that placement flows around them. Clusters with flops lie only in the west region,
# where the top's registers and their tree are; the south strip beside each partition and the north
# strip get combinational clusters, off the clock spines' band and the pin columns
# (spares::top_keepouts in flow/spares_common.tcl). About 1% of the top's 35,500 routed cells: 30
# clusters of 12.

set block [ord::get_db_block]
set core [$block getCoreArea]
set chan_master [[ord::get_db] findMaster d2d_chan]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $chan_master ? $inst : [continue]}}]]

set halo 2.0            ;# floorplan.tcl: rows end this far from each partition; place.tcl ends the west region there
# west region, 38 um wide: 3 columns by 6 rows of flop clusters over the height of the west pins
# (io.tcl) less a margin at the top, where run T15's cts.odb had its 2,689 registers (y 10 to
# 121 um, x 0 to 38 um; the highest west pin at 136.3 um). Without the margin the top row stood at
# 126.1 um and its flops 9.7 um from the nearest register (build/h_spares, placed.odb).
set west_columns 3
set west_rows 6
set west_top_margin 10.0
# rows kept free of clusters along the south and north edges, where place.tcl packs the port
# buffers beside their pins (place.txt: 1.14 um from the pin at most)
set south_buffer_rows 6
set north_buffer_rows 3
set row_height 0.27     ;# the site's height

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

set keepouts [spares::top_keepouts $block]
set all_keepouts [dict values $keepouts]
lassign [dict get $keepouts spine] spine_x0 spine_y0 spine_x1 spine_y1
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set west_x1 [expr {[[[lindex $partitions 0] getBBox] xMin] - [dbu $halo]}]
set west_pin_x1 [lindex [dict get $keepouts west_pins] 2]

# the west pins' span of height
set pin_ys {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] <= $core_x0 && [$bterm getName] ne "clk_link"} {
    lappend pin_ys [$box yMin]
  }
}
set pins_y0 [tcl::mathfunc::min {*}$pin_ys]
set pins_y1 [expr {[tcl::mathfunc::max {*}$pin_ys] - [dbu $west_top_margin]}]

# targets: name kind x y limits (dbu)
set targets {}
set index 0
set west_limits [list $core_x0 $spine_y1 $west_x1 $core_y1]
for {set row 0} {$row < $west_rows} {incr row} {
  for {set column 0} {$column < $west_columns} {incr column} {
    set x [expr {$west_pin_x1 + ($column + 0.5) * ($west_x1 - $west_pin_x1) / $west_columns}]
    set y [expr {$pins_y0 + ($row + 0.5) * ($pins_y1 - $pins_y0) / $west_rows}]
    lappend targets [list west[format %02d $index] flop $x $y $west_limits]
    incr index
  }
}
# one in each strip beside each partition: in the gap east of it, up to the next partition or the
# core's east edge
set south_y0 [expr {$core_y0 + [dbu [expr {$south_buffer_rows * $row_height}]]}]
set north_y1 [expr {$core_y1 - [dbu [expr {$north_buffer_rows * $row_height}]]}]
set index 0
foreach partition $partitions next [concat [lrange $partitions 1 end] [list ""]] {
  set box [$partition getBBox]
  set gap_x0 [$box xMax]
  set gap_x1 [expr {$next eq "" ? [$core xMax] : [[$next getBBox] xMin]}]
  set x [expr {($gap_x0 + $gap_x1) / 2}]
  lappend targets [list south$index logic $x [expr {($south_y0 + $spine_y0) / 2}] \
    [list $gap_x0 $south_y0 $gap_x1 $spine_y0]]
  set north_y0 [expr {[$box yMax] + [dbu $halo]}]
  lappend targets [list north$index logic $x $north_y0 [list $gap_x0 $north_y0 $gap_x1 $north_y1]]
  incr index
}

lassign [spares::row_map $block] rows site_width height
set taken [spares::occupancy $block $rows $height]
set placed {}
foreach target $targets {
  lassign $target name kind x y limits
  set insts [spares::create_cluster $block $name $kind]
  set box [spares::place_cluster $block $insts $x $y $limits $all_keepouts taken $rows $site_width $height]
  lappend placed [list $name $kind $box [llength $insts]]
}

set kinds [dict create]
foreach inst [$block getInsts] {
  if {[spares::is_spare $inst]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
set report [open $top_dir/reports/spares.txt w]
puts $report [format "spare clusters %d, cells %d (tie cells included)" [llength $placed] [tcl::mathop::+ {*}[dict values $kinds]]]
dict for {master count} $kinds {
  puts $report [format "  %-24s %4d" $master $count]
}
foreach entry $placed {
  lassign $entry name kind box count
  puts $report [format "cluster %-7s %-5s %8.3f %7.3f to %8.3f %7.3f um, %d cells" $name $kind {*}[lmap v $box {um $v}] $count]
}
dict for {name box} $keepouts {
  puts $report [format "keep-out %-14s %8.3f %7.3f to %8.3f %7.3f um" $name {*}[lmap v $box {um $v}]]
}
close $report
puts [exec cat $top_dir/reports/spares.txt]

# no global_connect: the spares' supplies are connected as they are made (flow/spares_common.tcl)
write_stage spares
