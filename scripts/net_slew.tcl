# One net of the partition at one corner, on sign-off's extraction, for the run records' traces of a
# slew figure: the driver and its transition, each sink's transition in ps (worst of rise and fall,
# max), latest first, then OpenSTA's report of the net's pin and wire capacitance. Reads the stage's
# database and a SPEF that signoff wrote.
#   CHAN_BUILD=build/d2d_chan_eco NET_SLEW_STAGE=6_final NET_SLEW_CORNER=FF \
#     NET_SLEW_SPEF=build/signoff/d2d_chan_b/parasitics/FF.spef NET_SLEW_PIN=u_tx_build/_5912_/B \
#     NET_SLEW_OUT=FILE openroad -no_init -no_splash -exit scripts/net_slew.tcl
# NET_SLEW_PIN names a sink; its net is reported. The script stops with an error when the pin, its
# net or the SPEF is missing, so that no trace is written from an estimate.
source [file dirname [info script]]/../flow/d2d_chan/common.tcl
source [file dirname [info script]]/../flow/d2d_chan/backend_common.tcl
set corner $::env(NET_SLEW_CORNER)
load_routed_stage $::env(NET_SLEW_STAGE) [list $corner]
if {![file exists $::env(NET_SLEW_SPEF)]} {
  error "no SPEF $::env(NET_SLEW_SPEF)"
}
read_spef -corner $corner $::env(NET_SLEW_SPEF)
set pin [get_pins -quiet $::env(NET_SLEW_PIN)]
if {![llength $pin]} {
  error "no pin $::env(NET_SLEW_PIN)"
}
set net [get_nets -of_objects $pin]
set driver [get_pins -of_objects $net -filter "direction == output"]
set sinks [get_pins -of_objects $net -filter "direction == input"]
set out [open $::env(NET_SLEW_OUT) w]
puts $out "net [get_full_name $net], corner $corner, SPEF $::env(NET_SLEW_SPEF)"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
puts $out [format "driver %s (%s) at (%.2f, %.2f) um, %d sinks" [get_full_name $driver] \
  [get_property [get_cells -of_objects $driver] ref_name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
puts $out [format "driver transition %.1f ps" [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]]
set rows {}
foreach sink $sinks {
  set slew [expr {max([get_property $sink slew_max_rise], [get_property $sink slew_max_fall])}]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
  lappend rows [list $slew [get_full_name $sink] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew name x y
  puts $out [format "%7.1f ps  %-28s at (%.2f, %.2f) um" $slew $name $x $y]
}
close $out
# the net's pin and wire capacitance, as OpenSTA reports them
report_net -digits 2 [get_full_name $net] >> $::env(NET_SLEW_OUT)
