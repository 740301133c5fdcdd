# every clock input of an instance (USE CLOCK in its LEF): registers, clock gates, latches and the
# partitions' clock pins
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} { lappend pins $iterm }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {pin net} of every clock input, taken before the tree
proc clock_pin_nets {} {
  set nets {}
  foreach iterm [clock_pins] {
    set net [$iterm getNet]
    dict set nets [pin_name $iterm] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock input that the tree left unconnected joins the net of the nearest pin of the same cell kind
# that shared its net before
proc rejoin_clock_pins {before} {
  set block [ord::get_db_block]
  set peers [dict create]
  set lost {}
  foreach iterm [clock_pins] {
    set name [pin_name $iterm]
    if {![dict exists $before $name] || [dict get $before $name] eq ""} continue
    set key [list [dict get $before $name] [[[$iterm getInst] getMaster] getName]]
    if {[$iterm getNet] eq "NULL"} {
      lappend lost [list $iterm $key]
    } else {
      dict lappend peers $key $iterm
    }
  }
  foreach entry $lost {
    lassign $entry iterm key
    if {![dict exists $peers $key]} continue
    lassign [pin_centre $iterm] x y
    set best ""
    set distance 0
    foreach peer [dict get $peers $key] {
      lassign [pin_centre $peer] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $peer
        set distance $d
      }
    }
    $iterm connect [$best getNet]
    utl::warn FLW 23 "the tree left [pin_name $iterm] unconnected; it joins [[$best getNet] getName] of [pin_name $best]"
  }
}

# stops the stage when a clock input has no net, or a net that nothing drives
proc check_clock_pins {} {
  set open {}
  set count 0
  foreach iterm [clock_pins] {
    incr count
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      set driven [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driven 1 }
      }
    }
    if {!$driven} { lappend open [pin_name $iterm] }
  }
  if {[llength $open]} {
    utl::error FLW 24 "[llength $open] of $count clock pins are unconnected or undriven: [lrange $open 0 9]"
  }
  utl::info FLW 25 "all $count clock pins are connected and driven"
}
