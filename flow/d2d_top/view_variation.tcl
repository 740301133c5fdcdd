# The partition's own on-chip variation at each input pin, for the views' setup and hold check arcs
# (Edisto-D2D specification, section Partition views; design review DR-10 and DR-11).
#
# write_timing_model sets derates aside. The top's SDC derates every cell's delay, the view's delay arcs
# among them, so those stay as written; a check arc is no delay and takes no derate at the top, so the
# variation of the partition's own wires, cells and clock tree behind an input pin is lost there. This
# session writes the view as abstract.tcl does (it sources it: same database, parasitics, SDC with the
# driving cell made void, propagated clocks, source latency 0), then times each input pin in the
# partition alone twice, with the derates and without, and writes the difference of the worst slack
# from the pin, for each check (setup, hold), related clock and data edge (rise, fall):
#
#   delta = slack without derates - slack with derates   (ps; how much harder the derates make the pin)
#
# flow/d2d_top/view_variation.py adds delta to every value of the matching constraint table of the view.
# Both checks are timed at every corner: the top's sign-off reads setup and hold at SS, TT and FF, and
# the top's SDC derates every corner alike.
#
# Environment, beside abstract.tcl's (TOP_VIEW, TOP_VIEW_DIR, TOP_CHAN_ODB, TOP_CHAN_SDC, TOP_THREADS):
# TOP_SDC, the top's SDC, and VIEW_VARIATION_OUT, the TSV written here.
set variation_script_dir [file dirname [file normalize [info script]]]
source $variation_script_dir/abstract.tcl

set variation_corner $::env(TOP_VIEW)
set variation_out $::env(VIEW_VARIATION_OUT)
# paths kept for each pin, edge and check: one per endpoint, enough that every capture clock of a pin
# is seen (rst_n reaches the reset synchronizers of clk_link and clk_ring in one path group); the
# widest input fanout to distinct endpoints in func is far below it
set variation_paths_per_pin 1000
# pins whose worst paths go to the log, with and without the derates, for the record: the skid clock
# gate's input (Edisto-D2D specification, section Margins)
set variation_report_pins {fab_tx_valid}
# inputs that both SDCs bound with set_max_delay -ignore_clock_latency in place of a recovery check
# ("crossings and reset": rst_n reaches only the reset synchronizers). write_timing_model writes their
# arc as the inside's delay and check less the capture clock's latency inside, and the top's bound
# ignores the latency on its own side only: run T16's rst_n read 93.6 to 100.3 ps easier at SS on the
# views than flat. Their setup arc is the bound less the pin's slack with the derates in the partition
# alone, which is the inside's delay and check, derated, without the clock's latency (arc_ps below),
# timed at each data slew of the view's axis (abstract.tcl's view_data_slews): P0's rst_n sees 72.9 ps
# at SS, and its input buffer takes 46.6 ps behind it.
set variation_bound_pins {rst_n}
set bound_arcs [dict create]
if {![info exists ::crossing_bound]} {
  utl::error FLW 84 "view_variation: $::env(TOP_CHAN_SDC) sets no crossing_bound"
}

# The derates, read from both SDCs. The flat timing of the block (scripts/flat_timing.tcl) reads the
# top's SDC alone, so the top's values are the ones that the partition's cells take in the flat layout;
# the partition's SDC must agree, or the partition's own sign-off and the views would time different
# variations.
proc variation_sdc_value {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*set\\s+$name\\s+(\[0-9.\]+)" $text -> value]} {
    utl::error FLW 81 "view_variation: $file sets no $name"
  }
  return $value
}
# variation_derate: specification, Verification and sign-off, 5% OCV on cells and nets, early and late
# (constraints/d2d_top.sdc and constraints/d2d_chan.sdc, "on-chip variation")
# typical_only_derate: 10% on fakeregfile_64x64, which has only a typical view (Edisto-D2D specification, section Replay macro)
foreach name {variation_derate typical_only_derate} {
  set top_value [variation_sdc_value $::env(TOP_SDC) $name]
  set chan_value [variation_sdc_value $::env(TOP_CHAN_SDC) $name]
  if {$top_value != $chan_value} {
    utl::error FLW 82 "view_variation: $name is $top_value in $::env(TOP_SDC) and $chan_value in $::env(TOP_CHAN_SDC)"
  }
  set derate($name) $top_value
}
puts [format "view_variation: corner %s, derates from %s: cells and nets %.3f, replay macro %.3f" \
  $variation_corner $::env(TOP_SDC) $derate(variation_derate) $derate(typical_only_derate)]

# on: the derates as the top's SDC sets them; off: none. The partition's SDC set the same ones when
# abstract.tcl read it; they are cleared first, so that each state is exactly the one named.
proc variation_derates {state} {
  unset_timing_derate
  if {$state ne "on"} {
    return
  }
  set cells $::derate(variation_derate)
  set macro $::derate(typical_only_derate)
  set_timing_derate -early [expr {1.0 - $cells}] -cell_delay
  set_timing_derate -late [expr {1.0 + $cells}] -cell_delay
  set_timing_derate -early [expr {1.0 - $cells}] -net_delay
  set_timing_derate -late [expr {1.0 + $cells}] -net_delay
  set replay_macro [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -early [expr {1.0 - $macro}] -cell_delay $replay_macro
  set_timing_derate -late [expr {1.0 + $macro}] -cell_delay $replay_macro
}

# the inputs that carry data: the clock sources have no check arc in the view; pins that case analysis
# holds (scan_en, test_mode) start no timed path and drop out below
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
puts "view_variation: [llength $data_inputs] data inputs"

# worst slack of each (check, related clock, edge) from a pin, with the endpoint of that path
proc variation_worst {port} {
  set found {}
  foreach kind {max min} check {setup hold} {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_from $port -path_delay $kind \
          -group_path_count $::variation_paths_per_pin -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set slack [get_property $path slack]
        if {$clock eq "" || $clock eq "NULL" || ![string is double -strict $slack]} {
          continue
        }
        set key [list $check [get_name $clock] $edge]
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }
  return $found
}

foreach state {on off} {
  variation_derates $state
  set started [clock seconds]
  foreach port $data_inputs {
    set worst($state,[get_name $port]) [variation_worst $port]
  }
  puts "view_variation: derates $state, [llength $data_inputs] pins timed in [expr {[clock seconds] - $started}] s"
  foreach name $variation_report_pins {
    puts "view_variation: $name with derates $state"
    report_checks -from [get_ports $name] -path_delay max -digits 2
    report_checks -from [get_ports $name] -path_delay min -digits 2
  }
}

# the bound pins' setup slack with the derates at each data slew of the view
variation_derates on
foreach name $variation_bound_pins {
  set port [get_ports $name]
  foreach data_slew $view_data_slews {
    set_input_transition $data_slew $port
    dict for {key figures} [variation_worst $port] {
      if {[lindex $key 0] eq "setup"} {
        dict lappend bound_arcs [list $name {*}$key] [format %.3f [expr {$::crossing_bound - [lindex $figures 0]}]]
      }
    }
  }
  set_input_transition 0 $port
}

set channel [open $variation_out w]
puts $channel "# flow/d2d_top/view_variation.tcl: corner $variation_corner, partition $::env(TOP_CHAN_ODB)"
puts $channel "# derates from $::env(TOP_SDC) (checked against $::env(TOP_CHAN_SDC)):\
  cells and nets $derate(variation_derate), replay macro $derate(typical_only_derate)"
# the clock trees' derate, for view_variation.py's growth of each check with the clock slew
puts $channel "# variation_derate\t$derate(variation_derate)"
puts $channel "# delta_ps = slack_off_ps - slack_on_ps, worst path from the pin in the partition alone"
puts $channel "# arc_ps = crossing_bound $::crossing_bound ps - slack with derates, at data slews $view_data_slews ps: the setup arc of a pin that the bound times ($variation_bound_pins)"
puts $channel "pin\tcheck\tclock\tedge\tslack_off_ps\tslack_on_ps\tdelta_ps\tendpoint_on\tarc_ps"
set rows 0
set unmatched 0
foreach port $data_inputs {
  set name [get_name $port]
  set on $worst(on,$name)
  set off $worst(off,$name)
  foreach key [lsort [dict keys $on]] {
    if {![dict exists $off $key]} {
      incr unmatched
      continue
    }
    lassign [dict get $on $key] slack_on endpoint
    set slack_off [lindex [dict get $off $key] 0]
    lassign $key check clock edge
    set arc ""
    if {[dict exists $bound_arcs [list $name {*}$key]]} {
      set arc [join [dict get $bound_arcs [list $name {*}$key]] ,]
    }
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $name $check $clock $edge \
      $slack_off $slack_on [expr {$slack_off - $slack_on}] $endpoint $arc]
    incr rows
  }
}
close $channel
if {$unmatched} {
  utl::error FLW 83 "view_variation: $unmatched checks timed with the derates and not without"
}
puts "view_variation: $rows checks written to $variation_out"
