# The sinks of one clock of the partition, each with its arrival and the clock cells back to the
# pin, for the run records' clock sections: the arrival at the register or latch clock pin at SS
# (late, rising edge, the SDC's derates), on the stage's SPEF when one is named (CLOCK_SINKS_SPEF),
# else on the clock tree stage's estimate (flow/d2d_chan/cts.tcl's clock wire setting).
#   CHAN_BUILD=build/d2d_chan CLOCK_SINKS_STAGE=6_3_final CLOCK_SINKS_SPEF=build/d2d_chan/6_3_final.spef \
#     CLOCK_SINKS_CLOCK=clk_ring CLOCK_SINKS_OUT=FILE openroad -no_init -no_splash -exit scripts/clock_sinks.tcl
# One line a sink, tab-separated: pin, cell, arrival in ps, x and y in um, then the clock cells from
# the sink's driver back to the pin as name:cell:arrival, joined by " < ". scripts/clock_sinks.py
# sums them up by leaf.
source [file dirname [info script]]/../flow/d2d_chan/common.tcl
source [file dirname [info script]]/../flow/d2d_chan/backend_common.tcl
set ::clock_tree_built 1
load_stage_corners $::env(CLOCK_SINKS_STAGE) {SS}
clock_wire_rc
if {[info exists ::env(CLOCK_SINKS_SPEF)] && $::env(CLOCK_SINKS_SPEF) ne ""} {
  read_spef $::env(CLOCK_SINKS_SPEF)
} else {
  estimate_parasitics -placement
}
set depth_limit 20  ;# clock cells from a sink back to the pin; the partition's trees have at most 8
set sinks [all_registers -clock $::env(CLOCK_SINKS_CLOCK) -clock_pins]
if {![llength $sinks]} {
  error "no register of $::env(CLOCK_SINKS_CLOCK) in $::env(CLOCK_SINKS_STAGE)"
}
set out [open $::env(CLOCK_SINKS_OUT) w]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set chain {}
  set input $pin
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set stage [get_cells -of_objects $driver]
    lappend chain [format "%s:%s:%.1f" [get_full_name $stage] [get_property $stage ref_name] [get_property $driver arrival_max_rise]]
    set input [lindex [get_pins -quiet -of_objects $stage -filter "direction == input && name != SE && name != ENA"] 0]
    if {$input eq ""} {
      break
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%.3f\t%.3f\t%s" [get_full_name $pin] [get_property $cell ref_name] \
    [get_property $pin arrival_max_rise] [microns $x] [microns $y] [join $chain { < }]]
}
close $out
puts "[llength $sinks] sinks of $::env(CLOCK_SINKS_CLOCK) written to $::env(CLOCK_SINKS_OUT)"
