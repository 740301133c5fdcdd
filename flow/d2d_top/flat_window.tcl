# The timing window of each partition input pin, flat: the worst setup slack through the pin at this
# corner (late) and the worst hold slack (early), for the top's ECO stage (eco.tcl), which trades hold
# buffers on the top's side of a pin for setup where the flat layout allows it. It reads what the
# flat check (scripts/flat_timing.tcl) reads: sign-off's netlists and extraction of both levels, in
# func, with each partition's parasitics under its own instance. It judges nothing; the flat check
# does. Output: FLAT_WINDOW_OUT, a TSV of pin, setup slack and hold slack in ps, with the corner.
set corner $::env(FLAT_CORNER)
set ::MODE func
set out_file $::env(FLAT_WINDOW_OUT)
foreach path [list $::env(TOP_NETLIST) $::env(CHAN_NETLIST) $::env(TOP_SPEF) $::env(CHAN_SPEF) $::env(TOP_SDC)] {
  if {![file readable $path]} {
    puts stderr "flat_window: $path does not exist"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design d2d_top
set partitions [get_cells -filter "ref_name == d2d_chan" *]
if {[llength $partitions] == 0} {
  puts stderr "flat_window: no d2d_chan in $::env(TOP_NETLIST)"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(CHAN_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_SDC)

# The pins: at the slow corner, every partition input on a path with less than FLAT_WINDOW_SETUP_PS
# of setup slack, and the two fabric control inputs of each partition; at the fast corner, the pins
# that the slow corner's table (FLAT_WINDOW_PINS) lists
set pin_pattern {^gen_chan\[\d+\]\.u_chan/(fab_tx_valid|fab_tx_data\[\d+\]|fab_rx_ready|phy_rx_lane\[\d+\])$}
set names {}
if {[info exists ::env(FLAT_WINDOW_PINS)] && $::env(FLAT_WINDOW_PINS) ne ""} {
  set channel [open $::env(FLAT_WINDOW_PINS)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lappend names [lindex [split $line \t] 0]
  }
  close $channel
} else {
  foreach partition $partitions {
    foreach port {fab_tx_valid fab_rx_ready} {
      lappend names [get_full_name $partition]/$port
    }
  }
  set inputs [get_pins -of_objects $partitions -filter "direction == input"]
  foreach end [find_timing_paths -path_delay max -through $inputs -slack_max $::env(FLAT_WINDOW_SETUP_PS) \
      -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[regexp $pin_pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
}
set channel [open $out_file w]
puts $channel "pin\tcorner\tsetup_ps\thold_ps"
foreach name $names {
  set pin [get_pins $name]
  set slacks {}
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -through $pin -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $channel "$name\t$corner\t[join $slacks \t]"
}
close $channel
puts "flat_window: [llength $names] partition input pins at $corner written to $out_file"
