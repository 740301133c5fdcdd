# Every Liberty view of a hand-off folder read back by OpenSTA's reader, as the integration will read
# them after handoff/liberty_supplies.py rewrote their supply pins: one read_liberty each, then each
# cell's pins with their direction, one line a pin (view, pin, direction), for handoff/handoff.py to
# compare with the LEF. The views of one cell at three corners carry three library names, so they
# load side by side. report_lib_cell would list the pg_pins too, but it stops on signal 11 on these
# cells in openroad 26Q2 and OpenSTA 3.1.0 alike, before or after the rewrite, so pg_pins are read
# from the text by handoff/pin_check.py instead
source [file dirname [info script]]/libraries.tcl

# three words a view: its path, its library name, its cell
set views [handoff_env HANDOFF_LIBS]
set out [open [handoff_env HANDOFF_OUT] w]
foreach {path library cell} $views {
  read_liberty $path
  set pins [get_lib_pins -quiet $library/$cell/*]
  if {[llength $pins] == 0} {
    close $out
    error "handoff: $path: OpenSTA reads no pin of $library/$cell"
  }
  foreach pin $pins {
    puts $out "$path [get_property $pin name] [get_property $pin direction]"
  }
}
close $out
