# Spare cells for metal-only ECOs (Edisto-D2D specification, section Spare cells), shared by the
# partition's and the top's spares stages and by scripts/spare_cells.tcl. Procs only; the numbers
# that place the clusters live in each level's stage.
#
# A cluster is about twelve LVT cells and their tie cells, named spare_<cluster>_<cell>, where
# <cluster> is the area and a number (spare_lane07_nand2_1). Inputs are tied, outputs are left
# unconnected, every cell is FIXED. Combinational spares, tie cells and tie nets are dont_touch, so
# repair neither removes nor sizes them; the flops are left free (closing notes: a dont_touch flop
# stops the tree builder, ODB-0370), and with their clock pin on a tie-low net they are no sinks.

namespace eval spares {
  variable prefix spare_
  variable tie_low TIELOx1_ASAP7_75t_L
  variable tie_high TIEHIx1_ASAP7_75t_L
  # Edisto-D2D specification, section Spare cells: two-input NAND and NOR, inverters, a buffer, AOI22, OAI22, two flops.
  # The platform bars the *xp* and *x1p* sizes; DFFHQNx1 is the non-scan flop that the scan chains
  # (SDFH*) never pick up. Entries: name, master, count.
  variable flop_cluster {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_L   2
    invx2 INVx2_ASAP7_75t_L   1
    buf   BUFx2_ASAP7_75t_L   1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    dff   DFFHQNx1_ASAP7_75t_L 2
  }
  # where no register clock is near (the top's strips), the two flops give way to a NAND2 and a NOR2
  variable logic_cluster {
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2  NOR2x1_ASAP7_75t_L  3
    inv   INVx1_ASAP7_75t_L   2
    invx2 INVx2_ASAP7_75t_L   1
    buf   BUFx2_ASAP7_75t_L   1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
  }
  # the tie that drives each kind's inputs: the tie-low holds NAND and AOI outputs high and the
  # flops' clock and data low; the tie-high holds NOR, OAI, inverter and buffer outputs low. Each of
  # the two ties then drives 10 to 14 pins.
  variable low_kinds {nand2 aoi22 dff}
  # cells of a cluster go into this many adjacent rows
  variable cluster_rows 2
  # um above and below its target that a cluster's rows are looked for
  variable search_window 10.0
}

proc spares::is_spare {inst} {
  return [string match $::spares::prefix* [$inst getName]]
}

# cluster name of a spare instance: spare_<cluster>_<cell>
proc spares::cluster_of {inst} {
  return [lindex [split [$inst getName] _] 1]
}

proc spares::is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc spares::is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# creates one cluster, unplaced; kind is flop or logic; returns its instances
proc spares::create_cluster {block cluster kind} {
  set db [ord::get_db]
  set recipe [expr {$kind eq "flop" ? $::spares::flop_cluster : $::spares::logic_cluster}]
  set name ${::spares::prefix}$cluster
  set insts {}
  set ties {}
  foreach {level master} [list lo $::spares::tie_low hi $::spares::tie_high] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$level]
    set net [odb::dbNet_create $block ${name}_tie${level}_net]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    dict set ties $level $net
    lappend insts $tie
  }
  foreach {cell master count} $recipe {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${cell}_$index]
      set level [expr {$cell in $::spares::low_kinds ? "lo" : "hi"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [dict get $ties $level]
        }
      }
      lappend insts $inst
    }
  }
  # supplies by hand: global_connect skips dont_touch cells (ODB-0383)
  set supplies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supplies [$net getSigType] $net
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
  }
  # dont_touch once connected: odb refuses a connection to a dont_touch net (ODB-0373)
  foreach inst $insts {
    if {![spares::is_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return $insts
}

# rows by their lower edge: y -> list of {xMin xMax orient}; every row of both levels shares one
# site, whose width and height are returned with the rows
proc spares::row_map {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site [$row getSite]
  }
  return [list $rows [$site getWidth] [$site getHeight]]
}

# occupied spans of each row: y -> list of {x0 x1}, from every placed instance and blockage
proc spares::occupancy {block rows height} {
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  # rows lie on one grid of pitch height from the lowest
  set base [tcl::mathfunc::min {*}[dict keys $rows]]
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $base) / $height)}]
    for {set y [expr {$base + $first * $height}]} {$y < [$box yMax]} {incr y $height} {
      if {$y + $height > [$box yMin] && [dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# free spans of a row at y, inside the allowed x range, less the taken spans and the keep-out
# boxes ({x0 y0 x1 y1} in dbu) that cross the row
proc spares::free_spans {rows taken y height x_low x_high keepouts} {
  set spans {}
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    lappend spans [list [expr {max($x0, $x_low)}] [expr {min($x1, $x_high)}]]
  }
  set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky0 < $y + $height && $ky1 > $y} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  foreach cut $cuts {
    lassign $cut c0 c1
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend next $span
        continue
      }
      if {$c0 > $s0} { lappend next [list $s0 $c0] }
      if {$c1 < $s1} { lappend next [list $c1 $s1] }
    }
    set spans $next
  }
  return [lmap span $spans {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
}

proc spares::intersect {a b} {
  set result {}
  foreach s $a {
    foreach t $b {
      set x0 [expr {max([lindex $s 0], [lindex $t 0])}]
      set x1 [expr {min([lindex $s 1], [lindex $t 1])}]
      if {$x1 > $x0} { lappend result [list $x0 $x1] }
    }
  }
  return $result
}

# the cells of a cluster split over cluster_rows rows of about equal width, widest first
proc spares::pack {insts} {
  set keyed [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]
  set lines {}
  set widths {}
  for {set line 0} {$line < $::spares::cluster_rows} {incr line} {
    lappend lines {}
    lappend widths 0
  }
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lassign $entry width inst
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $line [concat [lindex $lines $line] [list $inst]]
    lset widths $line [expr {[lindex $widths $line] + $width}]
  }
  return [list $lines [tcl::mathfunc::max {*}$widths]]
}

# places a cluster on legal sites of adjacent rows, as near to (x, y) (its centre, dbu) as the free
# sites allow, inside x_low..x_high and y_low..y_high and off the keep-outs; marks the cells FIXED
# and their sites taken. Returns the cluster's box {x0 y0 x1 y1}, or an error if nothing fits.
proc spares::place_cluster {block insts x y limits keepouts taken_var rows site_width height} {
  upvar $taken_var taken
  lassign $limits x_low y_low x_high y_high
  lassign [spares::pack $insts] lines width
  set depth [llength $lines]
  set best {}
  set window [ord::microns_to_dbu $::spares::search_window]
  foreach row_y [lsort -integer [dict keys $rows]] {
    set top [expr {$row_y + $depth * $height}]
    if {$row_y < $y_low || $top > $y_high || abs($row_y - $y) > $window} continue
    set spans [spares::free_spans $rows $taken $row_y $height $x_low $x_high $keepouts]
    for {set line 1} {$line < $depth} {incr line} {
      set line_y [expr {$row_y + $line * $height}]
      if {![dict exists $rows $line_y]} {
        set spans {}
        break
      }
      set spans [spares::intersect $spans [spares::free_spans $rows $taken $line_y $height $x_low $x_high $keepouts]]
    }
    # the site grid of the row's first segment
    set origin [lindex [dict get $rows $row_y] 0 0]
    foreach span $spans {
      lassign $span s0 s1
      set first [expr {$origin + int(ceil(double($s0 - $origin) / $site_width)) * $site_width}]
      set last [expr {$origin + int(floor(double($s1 - $width - $origin) / $site_width)) * $site_width}]
      if {$last < $first} continue
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
      set at [expr {max($first, min($last, $want))}]
      set cost [expr {abs($at + $width / 2 - $x) + abs($row_y + $depth * $height / 2 - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $at $row_y]
      }
    }
  }
  if {![llength $best]} {
    error "no free sites for a cluster of [llength $insts] cells near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  lassign $best cost at row_y
  for {set line 0} {$line < $depth} {incr line} {
    set line_y [expr {$row_y + $line * $height}]
    set orient [lindex [dict get $rows $line_y] 0 2]
    set cursor $at
    foreach inst [lindex $lines $line] {
      $inst setOrient $orient
      $inst setLocation $cursor $line_y
      # odb's FIRM is DEF's FIXED: placers and legalizers leave it where it is
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    dict lappend taken $line_y [list $at [expr {$at + $width}]]
  }
  return [list $at $row_y [expr {$at + $width}] [expr {$row_y + $depth * $height}]]
}

# the spares of a database by cluster: cluster -> list of instances
proc spares::clusters {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[spares::is_spare $inst]} {
      dict lappend clusters [spares::cluster_of $inst] $inst
    }
  }
  return $clusters
}

# bounding box of a list of instances, dbu
proc spares::box {insts} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# distance from a point to a box, dbu
proc spares::box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {hypot($dx, $dy)}]
}

# The top's keep-outs, boxes in dbu, shared by flow/d2d_top/spares.tcl and the check: the clock
# spines' band in the south strip (flow/d2d_top/cts.tcl puts clk_link's spine on the clk_link
# pin's row, clk_ring's three rows lower and the taps 2.7 um above), the west pin column, and the
# pin columns of every partition: the x span of its pins on the south edge, below it, and on the
# north edge, above it. Names: spine, west_pins, south_pins_<n>, north_pins_<n>.
namespace eval spares {
  variable spine_rows_below 5     ;# clk_ring's spine three rows below clk_link's, and two rows of clearance
  variable spine_rows_above 13    ;# the taps 2.7 um (ten rows) above, one tap row and two rows of clearance
  variable west_pin_clearance 3.0 ;# um from the core's west edge, the west port buffers' rows (place.tcl)
}
proc spares::top_keepouts {block} {
  set core [$block getCoreArea]
  set height [lindex [spares::row_map $block] 2]
  set pin_y [[[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox] yMin]
  set spine_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $height) * $height}]
  set keepouts [dict create]
  dict set keepouts spine [list [$core xMin] [expr {$spine_y - $::spares::spine_rows_below * $height}] \
    [$core xMax] [expr {$spine_y + $::spares::spine_rows_above * $height}]]
  dict set keepouts west_pins [list [$core xMin] [$core yMin] \
    [expr {[$core xMin] + [ord::microns_to_dbu $::spares::west_pin_clearance]}] [$core yMax]]
  set chan_master [[ord::get_db] findMaster d2d_chan]
  set index 0
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $chan_master ? $inst : [continue]}}]] {
    set box [$inst getBBox]
    set south {}
    set north {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] <= [$box yMin]} { lappend south [$pin_box xMin] [$pin_box xMax] }
      if {[$pin_box yMax] >= [$box yMax]} { lappend north [$pin_box xMin] [$pin_box xMax] }
    }
    if {[llength $south]} {
      dict set keepouts south_pins_$index [list [tcl::mathfunc::min {*}$south] [$core yMin] [tcl::mathfunc::max {*}$south] [$box yMin]]
    }
    if {[llength $north]} {
      dict set keepouts north_pins_$index [list [tcl::mathfunc::min {*}$north] [$box yMax] [tcl::mathfunc::max {*}$north] [$core yMax]]
    }
    incr index
  }
  return $keepouts
}
