# Spare cells of one level (Edisto-D2D specification, section Spare cells), read from a database:
#   DATABASE=build/d2d_chan/4_place.odb LEVEL=chan openroad -no_init -no_splash -exit scripts/spare_cells.tcl
#   DATABASE=build/d2d_top/placed.odb LEVEL=top openroad -no_init -no_splash -exit scripts/spare_cells.tcl
# Prints the counts by kind, the cluster list and the distance figures, then a FAIL line for each
# miss and SPARE CELLS PASS or SPARE CELLS FAIL; exits 1 on any miss. Checks: every spare FIXED on
# a legal site of a row, in a compact cluster; every input on a tie cell's net, each flop's clock
# on a tie-low; outputs unloaded; ties drive spares only; no spare in a scan chain; combinational
# spares and ties dont_touch, flops not; each spare flop's clock pin within 10 um of the clock pin
# of a register on a clock leaf net (on a database before the clock tree, the register's net is the
# one that the tree will end on, and the figure is a forecast). Partition: no standard cell more
# than 15 um from a cluster, and a cluster beside the ECO region of d2d_retry. Top: clusters with
# flops only in the west region, none on the clock spines' band or a pin column.
#
# SPARE_FAULT=move (one spare flop moved 30 um east) or SPARE_FAULT=untie (one input of a spare
# NAND2 disconnected) spoils the database in memory first, so that the check is seen to fail.

set project_root [file normalize [file dirname [info script]]/..]
source $project_root/flow/spares_common.tcl
set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Edisto-D2D specification, section Spare cells
set reach_limit 15.0      ;# um: no standard cell further from a cluster (partition)
set clock_limit 10.0      ;# um: each spare flop's clock pin from a clock leaf
set cluster_radius 5.0    ;# um from its cluster's tie-low; a cluster spans about 3 x 0.54 um
set eco_beside 2.0        ;# um from the ECO region (macros.tcl, eco_region) to a cluster beside it
set west_halo 2.0         ;# um, flow/d2d_top/place.tcl: the west region ends this far west of the first partition

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "FAIL $text"
}
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the bad inputs
if {[info exists ::env(SPARE_FAULT)]} {
  set fault $::env(SPARE_FAULT)
  foreach inst [$block getInsts] {
    if {![spares::is_spare $inst]} continue
    if {$fault eq "move" && [spares::is_flop $inst]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y
      $inst setPlacementStatus FIRM
      puts "SPARE_FAULT move: [$inst getName] moved 30 um east"
      break
    }
    if {$fault eq "untie" && [string match *_nand2_0 [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm A] getNet] setDoNotTouch 0
      [$inst findITerm A] disconnect
      puts "SPARE_FAULT untie: [$inst getName]/A disconnected"
      break
    }
  }
}

set clusters [spares::clusters $block]
if {![dict size $clusters]} {
  miss "no spare cells (instances named spare_*) in $::env(DATABASE)"
}

# rows for the legality of each spare's site
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# registers outside the spares and the nets of their clock pins
set register_pins {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[spares::is_spare $inst] || [string match ICG* [$master getName]] || ![$inst isPlaced]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend register_pins [list {*}[pin_centre $iterm] $iterm $net]
      }
    }
  }
}

# counts by kind
set kinds [dict create]
set spare_count 0
set tie_count 0
dict for {cluster insts} $clusters {
  foreach inst $insts {
    dict incr kinds [[$inst getMaster] getName]
    if {[spares::is_tie $inst]} { incr tie_count } else { incr spare_count }
  }
}
puts "LEVEL $level, database $::env(DATABASE)"
puts [format "spare cells %d and tie cells %d in %d clusters; %.2f%% of the %d standard cells" \
  $spare_count $tie_count [dict size $clusters] [expr {100.0 * $spare_count / max(1, $cells)}] $cells]
dict for {master count} $kinds {
  puts [format "  %-24s %4d" $master $count]
}

# each spare
set boxes [dict create]
set scan_pins {SI SE}
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set anchor ""
  foreach inst $insts {
    if {[string match *_tielo [$inst getName]]} { set anchor $inst }
  }
  if {$anchor eq ""} {
    miss "cluster $cluster has no tie-low cell"
    set anchor [lindex $insts 0]
  }
  lassign [centre $anchor] anchor_x anchor_y
  set flops 0
  foreach inst $insts {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$inst isFixed]} {
      miss "$name is [$inst getPlacementStatus], not FIXED"
    }
    # a legal site: on a row's height, inside it, on its site grid, in its orientation
    lassign [$inst getLocation] x y
    set legal 0
    if {[dict exists $rows $y]} {
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 orient site
        if {$x >= $x0 && $x + [$master getWidth] <= $x1 && ($x - $x0) % $site == 0 && [$inst getOrient] eq $orient} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      miss [format "%s at %.3f %.3f um %s is on no legal site of a row" $name [um $x] [um $y] [$inst getOrient]]
    }
    lassign [centre $inst] x y
    set spread [um [expr {hypot($x - $anchor_x, $y - $anchor_y)}]]
    if {$spread > $cluster_radius} {
      miss [format "%s lies %.2f um from its cluster's tie-low (at most %.1f um)" $name $spread $cluster_radius]
    }
    if {[spares::is_tie $inst]} {
      if {![$inst isDoNotTouch]} { miss "tie cell $name is not dont_touch" }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          miss "tie cell $name drives no net"
          continue
        }
        if {![$net isDoNotTouch]} { miss "tie net [$net getName] is not dont_touch" }
        if {[llength [$net getBTerms]]} { miss "tie net [$net getName] reaches a port" }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![spares::is_spare [$load getInst]]} {
            miss "tie net [$net getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], not a spare"
          }
        }
      }
      continue
    }
    if {[spares::is_flop $inst]} {
      incr flops
      if {[string match SDF* [$master getName]]} { miss "$name is a scan flop ([$master getName])" }
      if {[$inst isDoNotTouch]} { miss "spare flop $name is dont_touch (closing notes: it stops the tree builder, ODB-0370)" }
    } elseif {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$pin in $scan_pins} { miss "$name has a scan pin $pin" }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          miss "output $name/$pin is loaded (net [$net getName])"
        }
        continue
      }
      # an input: on a net driven by a tie cell alone; a flop's clock on a tie-low
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend driver [[$other getInst] getMaster] }
        }
      }
      if {[llength $driver] != 1 || ![string match TIE* [[lindex $driver 0] getName]] || ($net ne "NULL" && [llength [$net getBTerms]])} {
        miss "input $name/$pin is not tied ([expr {$net eq "NULL" ? "unconnected" : "net [$net getName]"}])"
      } elseif {$type eq "CLOCK" && ![string match TIELO* [[lindex $driver 0] getName]]} {
        miss "clock pin $name/$pin is tied to [[lindex $driver 0] getName], not a tie-low"
      }
    }
  }
  set box [spares::box $insts]
  dict set boxes $cluster $box
  puts [format "cluster %-7s %2d cells, %d flops, %8.3f %7.3f to %8.3f %7.3f um" $cluster [llength $insts] $flops {*}[lmap v $box {um $v}]]
}

# spare flops: distance from the clock pin to the nearest register clock pin on a clock leaf
set with_tree 0
set leaf_nets [dict create]
foreach entry $register_pins {
  dict set leaf_nets [lindex $entry 3] 1
}
foreach net [dict keys $leaf_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set with_tree 1
      break
    }
  }
  if {$with_tree} break
}
puts [expr {$with_tree ? "clock tree: registers' clock nets are driven by tree buffers; distances are to clock leaf nets" :
  "clock tree: none yet; distances are to the registers' clock pins, whose nets the tree will end on (a forecast)"}]
set worst_clock 0.0
foreach inst [$block getInsts] {
  if {![spares::is_spare $inst] || ![spares::is_flop $inst]} continue
  lassign [pin_centre [$inst findITerm CLK]] x y
  set best 1e18
  set best_entry {}
  foreach entry $register_pins {
    set d [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
    if {$d < $best} {
      set best $d
      set best_entry $entry
    }
  }
  if {![llength $best_entry]} {
    miss "spare flop [$inst getName]: no register clock pin in the database"
    continue
  }
  set best [um $best]
  set worst_clock [expr {max($worst_clock, $best)}]
  set leaf [lindex $best_entry 3]
  set driver "port"
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  set register [lindex $best_entry 2]
  puts [format "spare flop %-24s clock pin %.2f um from %s/%s on %s (driven by %s)" [$inst getName] $best \
    [[$register getInst] getName] [[$register getMTerm] getName] [$leaf getName] $driver]
  if {$best > $clock_limit} {
    miss [format "spare flop %s: clock pin %.2f um from the nearest clock leaf register (limit %.1f um)" [$inst getName] $best $clock_limit]
  }
}
puts [format "spare flops' clock pins: at most %.2f um from a register on a clock leaf (limit %.1f um)" $worst_clock $clock_limit]

if {$level eq "chan"} {
  # every standard cell's centre to the nearest cluster
  # clusters in order of distance from the centre of each 5 um bin; a cell stops at the first
  # cluster nearer than the worst so far, which it cannot raise
  set bin [ord::microns_to_dbu 5.0]
  set order [dict create]
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [spares::is_spare $inst]} continue
    if {![$inst isPlaced]} {
      miss "[$inst getName] is not placed"
      continue
    }
    lassign [centre $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {![dict exists $order $key]} {
      set bx [expr {([lindex $key 0] + 0.5) * $bin}]
      set by [expr {([lindex $key 1] + 0.5) * $bin}]
      set keyed [lmap box [dict values $boxes] {list [spares::box_distance $bx $by $box] $box}]
      dict set order $key [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    }
    set nearest 1e18
    foreach box [dict get $order $key] {
      lassign $box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
      if {$nearest <= $worst} break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $inst
    }
  }
  set worst [um $worst]
  puts [format "standard cells: at most %.2f um from the nearest cluster (%s; limit %.1f um)" $worst \
    [expr {$worst_cell eq "" ? "none" : [$worst_cell getName]}] $reach_limit]
  if {$worst > $reach_limit} {
    miss [format "standard cell %s lies %.2f um from the nearest cluster (limit %.1f um)" [$worst_cell getName] $worst $reach_limit]
  }
  set property [odb::dbStringProperty_find $block eco_region]
  if {$property eq "NULL"} {
    miss "no eco_region property (macros.tcl)"
  } else {
    set region [lmap v [$property getValue] {ord::microns_to_dbu $v}]
    lassign $region rx0 ry0 rx1 ry1
    set beside 1e18
    dict for {cluster box} $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max(0, max($rx0 - $x1, $x0 - $rx1))}]
      set dy [expr {max(0, max($ry0 - $y1, $y0 - $ry1))}]
      set beside [expr {min($beside, hypot($dx, $dy))}]
    }
    puts [format "ECO region of d2d_retry: nearest cluster %.2f um away (at most %.1f um)" [um $beside] $eco_beside]
    if {[um $beside] > $eco_beside} {
      miss [format "no cluster beside the ECO region: the nearest is %.2f um away" [um $beside]]
    }
  }
} elseif {$level eq "top"} {
  set chan_master [[ord::get_db] findMaster d2d_chan]
  set west_x1 1e18
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $chan_master} {
      set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin] - [ord::microns_to_dbu $west_halo])}]
    }
  }
  set keepouts [spares::top_keepouts $block]
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    set flops [llength [lmap inst [dict get $clusters $cluster] {expr {[spares::is_flop $inst] ? $inst : [continue]}}]]
    if {$flops && $x1 > $west_x1} {
      miss [format "cluster %s holds %d flops outside the west region (east of %.3f um)" $cluster $flops [um $west_x1]]
    }
    dict for {name keepout} $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        miss "cluster $cluster lies on the keep-out $name"
      }
    }
  }
  puts [format "top: clusters with flops west of %.3f um, keep-outs %s" [um $west_x1] [dict keys $keepouts]]
} else {
  miss "LEVEL is '$level', not chan or top"
}

# the cluster map's geometry for scripts/spare_map.py, in um: SPARE_MAP names the file
if {[info exists ::env(SPARE_MAP)]} {
  set map [open $::env(SPARE_MAP) w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $map "level $level"
  puts $map "die [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $v}]"
  puts $map "core [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $v}]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $map "block [$inst getName] [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $v}]"
    }
  }
  dict for {cluster box} $boxes {
    set flops [llength [lmap inst [dict get $clusters $cluster] {expr {[spares::is_flop $inst] ? $inst : [continue]}}]]
    puts $map "cluster $cluster [expr {$flops ? "flop" : "logic"}] [lmap v $box {um $v}]"
  }
  if {$level eq "chan" && [odb::dbStringProperty_find $block eco_region] ne "NULL"} {
    puts $map "region eco [[odb::dbStringProperty_find $block eco_region] getValue]"
  }
  if {$level eq "top"} {
    dict for {name box} [spares::top_keepouts $block] {
      puts $map "keepout $name [lmap v $box {um $v}]"
    }
    puts $map "region west [um [$core xMin]] [um [$core yMin]] [um $west_x1] [um [$core yMax]]"
  }
  puts $map "reach $reach_limit"
  close $map
}

if {[llength $misses]} {
  puts "SPARE CELLS FAIL ([llength $misses] misses)"
  exit 1
}
puts "SPARE CELLS PASS"
