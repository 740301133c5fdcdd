# Pin table of a routed level, read from its database, as an reStructuredText fragment that the
# integration guide includes. Pins are taken edge by edge in the order a neighbour meets them
# (north and south edges west to east, west and east edges north to south) and folded into rows:
# a row is a run of pins whose names repeat one pattern with a fixed index step, such as
# phy_tx_lane[2j], phy_tx_lane[2j+1], phy_rx_lane[2j], phy_rx_lane[2j+1] for j = 0 to 151.
#
# Usage: PIN_DB=database PIN_OUT=fragment PIN_SOURCE="text for the header" \
#          openroad -no_init -no_splash -exit doc/gen/pin_table.tcl
#
# The script stops with an error (exit 1) when a signal pin has no placed shape, when a pin does
# not touch the die's edge, or when the rows do not account for every signal pin once.

foreach name {PIN_DB PIN_OUT PIN_SOURCE} {
  if {![info exists ::env($name)]} {
    puts "PIN TABLE FAIL: $name is not set"
    exit 1
  }
}
set longest_pattern 8   ;# pins in one repeated group; the PHY edge repeats every 4 (bond order)
set largest_gap_um 4.0  ;# a wider gap between neighbours starts a new row: the partition's
                        ;# groups and the top's partitions lie more than 10 um apart, pins of one
                        ;# group 0.24 to 0.288 um (top floorplan, Pins)
set widest_pitch_um 10.0  ;# a single bus may repeat at a wider, even pitch: the partition's
                          ;# scan pins lie 7.6 um apart (partition floorplan, Pins)
set pitch_spread 1.1      ;# such a bus keeps its row while each gap stays within 10% of its first
set edge_tolerance_um 0.001  ;# a pin touches its edge to within the database's grid

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $units}]
set die_y0 [expr {double([$die yMin]) / $units}]
set die_x1 [expr {double([$die xMax]) / $units}]
set die_y1 [expr {double([$die yMax]) / $units}]

# every signal pin: name, bus, index, layer, centre, edge
set pins {}
set supplies {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
    }
    lappend supplies [list $name [llength $boxes] [lsort -unique $layers]]
    continue
  }
  if {[llength $boxes] == 0} {
    lappend failures "$name has no placed pin shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set bx0 [expr {double([$box xMin]) / $units}]
  set by0 [expr {double([$box yMin]) / $units}]
  set bx1 [expr {double([$box xMax]) / $units}]
  set by1 [expr {double([$box yMax]) / $units}]
  set x [expr {($bx0 + $bx1) / 2.0}]
  set y [expr {($by0 + $by1) / 2.0}]
  set distances [list \
    north [expr {abs($die_y1 - $by1)}] south [expr {abs($by0 - $die_y0)}] \
    west [expr {abs($bx0 - $die_x0)}] east [expr {abs($die_x1 - $bx1)}]]
  set edge ""
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set edge $side
    }
  }
  if {$nearest > $edge_tolerance_um} {
    lappend failures [format "%s at (%.3f, %.3f) touches no edge (%.3f um from the %s edge)" $name $x $y $nearest $edge]
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    lappend pins [list $edge $bus $index $layer $x $y]
  } else {
    lappend pins [list $edge $name "" $layer $x $y]
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "PIN TABLE FAIL: $failure"
  }
  puts "PIN TABLE FAIL: [llength $failures] signal pins misplaced in $::env(PIN_DB)"
  exit 1
}

# position along the edge in the order of the table
proc along {pin} {
  lassign $pin edge bus index layer x y
  if {$edge in {north south}} {
    return $x
  }
  return $y
}

proc index_text {offset step} {
  # bit offset + step * j, written as the index of the pattern's first repetition
  if {$step == 1} {
    set term j
  } elseif {$step == -1} {
    set term -j
  } else {
    set term ${step}j
  }
  if {$offset == 0} {
    return $term
  }
  if {[string index $term 0] eq "-"} {
    return "$offset$term"
  }
  if {$offset < abs($step)} {
    return "$term+$offset"
  }
  return "$offset+$term"
}

# the distinct spacings between neighbours of a row, or their range when there are many
proc pitch_text {group} {
  set gaps {}
  for {set k 1} {$k < [llength $group]} {incr k} {
    lappend gaps [format %.3f [expr {abs([along [lindex $group $k]] - [along [lindex $group [expr {$k - 1}]]])}]]
  }
  if {![llength $gaps]} {
    return ""
  }
  set distinct [lsort -real -unique $gaps]
  if {[llength $distinct] <= 3} {
    return [join $distinct {, }]
  }
  return "[lindex $distinct 0] to [lindex $distinct end]"
}

# fold the pins of one edge, already in order, into rows
proc fold {pins} {
  set rows {}
  set count [llength $pins]
  set i 0
  while {$i < $count} {
    set best_period 1
    set best_reps 1
    for {set period 1} {$period <= $::longest_pattern && $i + 2 * $period <= $count} {incr period} {
      set template [lrange $pins $i [expr {$i + $period - 1}]]
      set indexed 1
      foreach pin $template {
        if {[lindex $pin 2] eq ""} {
          set indexed 0
        }
      }
      if {!$indexed} {
        continue
      }
      set next_index [lindex $pins [expr {$i + $period}] 2]
      if {$next_index eq ""} {
        continue
      }
      set step [expr {$next_index - [lindex $template 0 2]}]
      if {$step == 0} {
        continue
      }
      set allowed_gap $::largest_gap_um
      if {$period == 1} {
        set first_gap [expr {abs([along [lindex $pins [expr {$i + 1}]]] - [along [lindex $pins $i]])}]
        if {$first_gap <= $::widest_pitch_um} {
          set allowed_gap [expr {max($allowed_gap, $::pitch_spread * $first_gap)}]
        }
      }
      set reps 1
      set ok 1
      while {$ok && $i + ($reps + 1) * $period <= $count} {
        for {set k 0} {$k < $period} {incr k} {
          set position [expr {$i + $reps * $period + $k}]
          set pin [lindex $pins $position]
          set previous [lindex $pins [expr {$position - 1}]]
          set model [lindex $template $k]
          if {[lindex $pin 1] ne [lindex $model 1] || [lindex $pin 2] eq "" ||
              [lindex $pin 2] != [lindex $model 2] + $reps * $step ||
              abs([along $pin] - [along $previous]) > $allowed_gap} {
            set ok 0
            break
          }
        }
        if {$ok} {
          incr reps
        }
      }
      # within the template, neighbours must lie within the gap too
      for {set k 1} {$k < $period} {incr k} {
        if {abs([along [lindex $template $k]] - [along [lindex $template [expr {$k - 1}]]]) > $::largest_gap_um} {
          set reps 1
        }
      }
      if {$reps >= 2 && $reps * $period > $best_reps * $best_period} {
        set best_period $period
        set best_reps $reps
        set best_step $step
      }
    }
    if {$best_reps >= 2} {
      set group [lrange $pins $i [expr {$i + $best_reps * $best_period - 1}]]
      set template [lrange $group 0 [expr {$best_period - 1}]]
      if {$best_period == 1} {
        set first [lindex $group 0]
        set last [lindex $group end]
        set text "``[lindex $first 1]\[[lindex $first 2]\]`` to ``[lindex $last 1]\[[lindex $last 2]\]``"
        if {abs($best_step) != 1} {
          append text ", every [expr {abs($best_step)}]th bit"
        }
      } else {
        set names {}
        foreach pin $template {
          lappend names "``[lindex $pin 1]\[[index_text [lindex $pin 2] $best_step]\]``"
        }
        set text "[join $names {, }] for j = 0 to [expr {$best_reps - 1}]"
      }
      lappend rows [list $group $text]
      incr i [expr {$best_reps * $best_period}]
      continue
    }
    # pins that repeat no pattern: one row of neighbours within the gap
    set group [list [lindex $pins $i]]
    incr i
    while {$i < $count} {
      set pin [lindex $pins $i]
      if {abs([along $pin] - [along [lindex $group end]]) > $::largest_gap_um} {
        break
      }
      # stop where a pattern of at least four pins starts
      if {$i + 1 < $count && [lindex $pin 2] ne "" && [lindex $pin 1] eq [lindex $pins [expr {$i + 1}] 1] &&
          [lindex $pins [expr {$i + 1}] 2] ne "" && $i + 3 < $count &&
          [lindex $pins [expr {$i + 3}] 1] eq [lindex $pin 1]} {
        break
      }
      lappend group $pin
      incr i
    }
    set names {}
    foreach pin $group {
      if {[lindex $pin 2] eq ""} {
        lappend names "``[lindex $pin 1]``"
      } else {
        lappend names "``[lindex $pin 1]\[[lindex $pin 2]\]``"
      }
    }
    lappend rows [list $group [join $names {, }]]
  }
  return $rows
}

set out [open $::env(PIN_OUT) w]
puts $out ".. Generated by doc/gen/pin_table.tcl from $::env(PIN_SOURCE); do not edit by hand."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out "   :widths: 7 6 9 9 6 10 53"
puts $out ""
puts $out "   * - Edge"
puts $out "     - Layer"
puts $out "     - From (um)"
puts $out "     - To (um)"
puts $out "     - Pins"
puts $out "     - Pitch (um)"
puts $out "     - Order"
set counted 0
set edge_counts {}
foreach edge {north south west east} {
  set edge_pins {}
  foreach pin $pins {
    if {[lindex $pin 0] eq $edge} {
      lappend edge_pins $pin
    }
  }
  if {$edge in {north south}} {
    set edge_pins [lsort -real -increasing -index 4 $edge_pins]
  } else {
    set edge_pins [lsort -real -decreasing -index 5 $edge_pins]
  }
  lappend edge_counts "$edge [llength $edge_pins]"
  foreach row [fold $edge_pins] {
    lassign $row group text
    set layers {}
    foreach pin $group {
      lappend layers [lindex $pin 3]
    }
    puts $out "   * - $edge"
    puts $out "     - [join [lsort -unique $layers] {, }]"
    puts $out [format "     - %.3f" [along [lindex $group 0]]]
    puts $out [format "     - %.3f" [along [lindex $group end]]]
    puts $out "     - [llength $group]"
    puts $out "     - [pitch_text $group]"
    puts $out "     - $text"
    incr counted [llength $group]
  }
}
puts $out ""
puts $out [format "Die %.3f x %.3f um. Positions are pin centres: x on the north and south edges, y on the west and east edges. Signal pins: %d (%s)." \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength $pins] [join $edge_counts {, }]]
if {[llength $supplies]} {
  set texts {}
  foreach supply $supplies {
    lassign $supply name shapes layers
    lappend texts "``$name`` $shapes shapes on [join $layers {, }]"
  }
  puts $out "Supply pins: [join $texts {; }]."
} else {
  puts $out "Supply pins: none in the database."
}
close $out
if {$counted != [llength $pins]} {
  puts "PIN TABLE FAIL: the rows hold $counted pins of [llength $pins]"
  exit 1
}
puts "PIN TABLE PASS: [llength $pins] signal pins in rows ([join $edge_counts {, }]) -> $::env(PIN_OUT)"
