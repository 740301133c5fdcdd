set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEW_DIR)
set_thread_count $::env(TOP_THREADS)

# the partition's own libraries (flow/d2d_chan/common.tcl): lvt and slvt, the replay macro's typical view
source $platform_dir/liberty_suppressions.tcl
if {$view ne "lef"} {
  foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $view]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(TOP_CHAN_ODB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/d2d_chan.lef
  exit
}

# write_timing_model counts the input's driving cell into every arc (closing notes, asap7), so the
# partition's SDC is read with set_driving_cell made void
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::env(MODE) func
read_sdc $::env(TOP_CHAN_SDC)
source $platform_dir/setRC.tcl

# a routed partition brings its parasitics beside it, or names them (revision B's ECO extracts
# 6_routed.spef before its SLVT swaps, which keep every wire); a placed one is estimated
set spef [file rootname $::env(TOP_CHAN_ODB)].spef
if {[info exists ::env(TOP_CHAN_SPEF)] && $::env(TOP_CHAN_SPEF) ne ""} {
  set spef $::env(TOP_CHAN_SPEF)
  if {![file readable $spef]} {
    utl::error FLW 23 "the partition's parasitics $spef do not exist"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# once the partition has its clock tree, its latency is part of every arc; the source latency never is.
# The tree builder names its buffers clkbuf_*; run T3's views looked for cts* alone, found no tree in
# the routed partition and wrote every arc with an ideal clock (phy_tx_lane[59]'s clock to output
# 90.2 ps at SS, inside 155.3 to 196.0 ps of tree)
set clock_tree [expr {[llength [get_cells -quiet -hierarchical {cts* clkbuf*}]] > 0}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# write_timing_model writes every arc as one value at the ports' transitions, which the SDC leaves
# at 0 ps (set_driving_cell is void above). The top's tree reaches clk_link at 78.5 to 113.4 ps and
# clk_ring at 43.3 to 90.9 ps (run T16 on R9, sign-off's extraction, SS and FF), and the partition's
# tree takes longer behind a slow edge: the views written at 0 ps clocked the registers up to 15.9 ps
# earlier than the flat layout (outputs' setup at SS and inputs' hold at FF easier). The data pins see
# 4 to 17 ps from the top's buffers, rst_n 72.9 ps (P0 at SS), and the partition's first cell takes
# longer behind them (phy_rx_lane[203]'s first buffer 19.1 ps at 0 ps, 22.5 ps at 12.2 ps, SS). The
# view is written once for each clock slew and data slew below; view_slews.py puts them together as
# tables indexed by the clock pin's and the data pin's transition, which the top reads at its own.
# The axes run from 0 to past the widest slews seen.
set view_clock_slews {0 50 100 150}
set view_data_slews {0 10 20 40 80}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
# the data inputs that the slews are set on: scan_in is left at 0 ps, so its checks stay as before
# along the data axis. In func it is timed for hold alone, from the previous partition's scan_out
# across a long unbuffered wire: 336.2 ps at P2's first cell flat and up to 5,392.8 ps at P5's
# scan_in[3] (T16, SS), far past any axis, where the tables' extrapolation read P5's scan_in[3] 321.1 ps
# easier than flat (flat: hold +1,742.9 ps at FF)
set data_ports {}
foreach port [all_inputs] {
  if {$port ni $clock_ports && ![string match scan_in* [get_name $port]]} {
    lappend data_ports $port
  }
}
file mkdir $view_dir/slews

# write_timing_model writes one clock-to-output arc per output, from the latest arrival (OpenSTA's
# MakeTimingModel keeps max only), so the top's hold read an output as late as its setup: run T16's
# fab_rx_data[254] of P1 took 272.8 ps at FF on the view and 148 ps flat from the clock pin. Each
# output's latest and earliest arrival at each clock slew, without derates as the writer times them,
# go to a table from which view_slews.py writes a second, early arc. Both are read from the paths to
# the output; an output whose setup the SDC sets false (scan_out in func) has no max path, and its
# latest arrival is its driver's, moved by the wire that the earliest path shows. The log gives the
# largest difference of that estimate from the path on the outputs that have both.
proc view_output_arrivals {channel slew} {
  set worst_estimate 0.0
  foreach port [all_outputs] {
    # the net that carries a port's name (the timer takes no port in get_nets -of_objects)
    set net [get_nets -quiet [get_full_name $port]]
    set driver {}
    if {[llength $net] == 1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach rf {rise fall} {
      set arrival [dict create]
      foreach kind {max min} {
        set paths [find_timing_paths -${rf}_to $port -path_delay $kind]
        if {[llength $paths] == 1} {
          set point [lindex [get_property [lindex $paths 0] points] end]
          dict set arrival $kind [get_property $point arrival]
          dict set arrival clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
        }
      }
      if {![dict exists $arrival min] || [llength $driver] != 1} {
        continue
      }
      set wire [expr {[dict get $arrival min] - [get_property $driver arrival_min_$rf]}]
      set estimate [expr {[get_property $driver arrival_max_$rf] + $wire}]
      if {[dict exists $arrival max]} {
        set worst_estimate [expr {max($worst_estimate, abs($estimate - [dict get $arrival max]))}]
      } else {
        dict set arrival max $estimate
      }
      puts $channel [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" [get_name $port] [dict get $arrival clock] $rf $slew \
        [dict get $arrival max] [dict get $arrival min]]
    }
  }
  puts [format "abstract: clock slew %s ps, outputs' latest arrival from the driver within %.3f ps of the path's" \
    $slew $worst_estimate]
}

set arrivals_channel [open $view_dir/d2d_chan_$view.arrivals.tsv w]
puts $arrivals_channel "# flow/d2d_top/abstract.tcl: corner $view, outputs' latest and earliest arrival from the clock port, no derates"
puts $arrivals_channel "pin\tclock\toutput_edge\tclock_slew_ps\tmax_ps\tmin_ps"
foreach clock_slew $view_clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $view_data_slews {
    set_input_transition $data_slew $data_ports
    write_timing_model -library_name d2d_chan_$view -cell_name d2d_chan \
      $view_dir/slews/d2d_chan_${view}_c${clock_slew}_d${data_slew}.lib
  }
  set_input_transition 0 $data_ports
  # the writer sets the SDC's derates aside while it times; the arrivals are read the same way
  unset_timing_derate
  view_output_arrivals $arrivals_channel $clock_slew
}
close $arrivals_channel
# the state that view_variation.tcl times in, as before: ideal edges at the ports (it sets its own
# derates)
set_input_transition 0 $clock_ports
