# The partition view's clock-tree arcs, shared by cts.tcl, final.tcl and clock_report.tcl. The views
# carry each clock pin's earliest and latest arc (min_clock_tree_path, max_clock_tree_path) as a
# table of the pin's transition (abstract.tcl, view_slews.py); a view written without slews has one
# value. view_clock_arc reads the rising edge's arc at a transition in ps: between the table's
# points, and along its last two beyond them.
proc view_table_value {indices values at} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $indices] - 1}]
  set segment [expr {$last - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$at <= [lindex $indices [expr {$i + 1}]]} {
      set segment $i
      break
    }
  }
  lassign [lrange $indices $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc view_clock_arc {lib_file clock side slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\) \{.*?%s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"} $clock $side]
  if {![regexp $pattern $text -> template indices values]} {
    utl::error FLW 22 "the partition's view $lib_file gives $clock no $side clock-tree arc"
  }
  set indices [lmap value [split $indices ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  if {[llength $values] != 1 && [llength $values] != [llength $indices]} {
    utl::error FLW 66 "the partition's view gives $clock a $side clock-tree arc of [llength $values] values on [llength $indices] transitions"
  }
  return [view_table_value $indices $values $slew]
}
