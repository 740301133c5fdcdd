# The partition's clk_ring tree alone: late arrivals of the rising edge at every clk_ring register
# clock pin, in func, on sign-off's netlist and parasitics of one corner. Prints the spread and the
# latest and earliest pins, for the run records' clock sections; no check reads it.
# Usage: CORNER=SS|FF CHAN_SIGNOFF=build/signoff/d2d_chan sta -no_init -exit scripts/ring_arrivals.tcl
set corner $::env(CORNER)
set signoff_dir $::env(CHAN_SIGNOFF)
set ::MODE func
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $signoff_dir/layout/final.v
link_design d2d_chan
read_spef $signoff_dir/parasitics/$corner.spef
read_sdc constraints/d2d_chan.sdc
set rows {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "RING ARRIVALS FAIL: no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend rows [list $arrival [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  puts "RING ARRIVALS FAIL: clk_ring reaches no register"
  exit 1
}
set rows [lsort -real -index 0 $rows]
set first [lindex $rows 0]
set last [lindex $rows end]
puts [format "clk_ring in d2d_chan at %s: %d registers, %.1f to %.1f ps, spread %.1f ps" $corner [llength $rows] \
  [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
puts "latest five:"
foreach row [lrange $rows end-4 end] { puts [format "  %.1f ps %s" {*}$row] }
puts "earliest three:"
foreach row [lrange $rows 0 2] { puts [format "  %.1f ps %s" {*}$row] }
