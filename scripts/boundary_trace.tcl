# The terms of one boundary check, flat and in the partition alone, for the boundary trace
# (scripts/boundary_trace.py makes the table). TRACE_LEVEL is flat (both netlists with their
# parasitics, the top's SDC) or chan (the partition alone with its own SDC, as its sign-off reads
# it); TRACE_CORNER is SS or FF; TRACE_TARGETS lists {input pin, endpoint pin} pairs. Each pair gets
# its worst setup path (max) and worst hold path (min), with the clock paths expanded, in func.
set level $::env(TRACE_LEVEL)
set corner $::env(TRACE_CORNER)
set ::MODE func
set out $::env(TRACE_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
set inputs [list $::env(CHAN_NETLIST) $::env(CHAN_SPEF)]
if {$level eq "flat"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "BOUNDARY TRACE FAIL: $path does not exist"
    exit 1
  }
}
read_verilog $::env(CHAN_NETLIST)
set ::clock_tree_built 1
if {$level eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design d2d_top
  read_spef $::env(TOP_SPEF)
  foreach partition [get_cells -filter "ref_name == d2d_chan" *] {
    read_spef -path [get_full_name $partition] $::env(CHAN_SPEF)
  }
  source constraints/d2d_top.sdc
} else {
  link_design d2d_chan
  read_spef $::env(CHAN_SPEF)
  source constraints/d2d_chan.sdc
}
# a partition's own input is a port when the partition is read alone
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    puts "BOUNDARY TRACE FAIL: $name is not one pin or port"
    exit 1
  }
  return $found
}
set channel [open $out w]
foreach {from to} $::env(TRACE_TARGETS) {
  foreach kind {max min} {
    set from_pin [pin_or_port $from]
    # an endpoint of - stands for the worst endpoint through the input
    set to_args {}
    if {$to ne "-"} {
      set to_args [list -to [pin_or_port $to]]
    }
    set ends [find_timing_paths -path_delay $kind -through $from_pin {*}$to_args]
    if {[llength $ends] == 0} {
      puts "BOUNDARY TRACE FAIL: no $kind path through $from to $to"
      exit 1
    }
    puts $channel "TRACE $level $corner $kind $from $to"
    close $channel
    report_checks -path_delay $kind -through $from_pin {*}$to_args \
      -format full_clock_expanded -fields {input_pin slew fanout} -digits 2 >> $out
    set channel [open $out a]
  }
}
close $channel
puts "boundary trace: $out"
