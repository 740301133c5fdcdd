# The slack at every partition boundary pin, in func at one corner, as one of two sessions reads it
# (design review DR-10, its test; scripts/view_vs_flat.py compares the two):
#
#   VIEW_VS_FLAT_SIDE=views  the top's database with the partition's Liberty views, as the top's sign-off
#                            reads it (openroad): the kit's libraries, the view of the corner, the top's
#                            parasitics, constraints/d2d_top.sdc with the clocks propagated
#   VIEW_VS_FLAT_SIDE=flat   the flat block (sta): scripts/flat_timing.tcl, sourced as it stands, reads
#                            the top's netlist with every partition's netlist and parasitics
#
# Environment: VIEW_VS_FLAT_SIDE, FLAT_CORNER (SS or FF), VIEW_VS_FLAT_OUT (the TSV written here),
# TOP_SDC, TOP_SPEF; views: VIEW_VS_FLAT_TOP_ODB, VIEW_VS_FLAT_VIEWS (the views' folder); flat: the
# variables of scripts/flat_timing.tcl (TOP_NETLIST, CHAN_NETLIST, CHAN_SPEF, REPORT_DIR, FLAT_PARASITICS)
# and VIEW_VS_FLAT_REFERENCE, the views session's TSV of the same corner, which names its reference pins.
#
# One port reference for both sessions. The SDC counts every port budget from the register clock pin
# that at_mean_arrival (signoff's sdc.tcl) picks nearest the mean arrival of the clock's registers. On
# the views the partitions are macros, which sdc.tcl leaves out, so it means the top's own registers
# (clk_link: 7 of them, mean 521.5 ps at SS on release 1.0); flat it means all of them (58,195, mean
# 528.1 ps) and picks a register inside a partition. The two sessions then time each port from a
# different clock pin, and the difference (10.9 ps of fab_tx_valid[1]'s 11.8 ps at SS, 17.2 ps on
# every output's hold at FF) is the comparison's, not the views'. The top's sign-off reads the views,
# so its pin is the one the budgets mean: the views session writes the pin that at_mean_arrival chose
# for each clock into its table's head, and the flat session counts the same SDC's budgets from that
# same pin (at_mean_arrival answers with it there). Each table also gives that pin's clock arrival, so
# that what the top's clock tree reads differently with the views at the reference is seen apart.
#
# A pin's slack is the worst slack of the paths through it, in ps, setup (max) and hold (min). On the
# views a boundary pin is a leaf pin of the partition's cell and the timer gives it. Flat it is a
# hierarchical pin, which the timer does not time; every path through it passes the leaf pins on the
# far side of the boundary (an input's loads inside the partition, an output's loads in the top) and
# no other path does, so its slack is the least of theirs.
set side $::env(VIEW_VS_FLAT_SIDE)
set corner $::env(FLAT_CORNER)
set out_file $::env(VIEW_VS_FLAT_OUT)
set ::MODE func
set env(MODE) func
# threads of one session (the project's limit for a timing session beside another)
set view_vs_flat_threads 4
# a slack at or beyond this (ps) is the timer's infinity: no path is timed through the pin
set unconstrained_ps 1e20

proc stop {text} {
  puts "VIEW VS FLAT FAIL: $text"
  exit 1
}

if {$side eq "views"} {
  set top_odb $::env(VIEW_VS_FLAT_TOP_ODB)
  set view_lib $::env(VIEW_VS_FLAT_VIEWS)/d2d_chan_$corner.lib
  foreach path [list $top_odb $view_lib $::env(TOP_SPEF) $::env(TOP_SDC)] {
    if {![file readable $path]} {
      stop "$path does not exist"
    }
  }
  set_thread_count $view_vs_flat_threads
  suppress_message STA 1212
  # the libraries that scripts/flat_timing.tcl reads, and the partition's view in place of its netlist
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $part $flavour $corner]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $view_lib
  read_db $top_odb
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set partitions [get_cells -filter "ref_name == d2d_chan" *]
} elseif {$side eq "flat"} {
  sta::set_thread_count $view_vs_flat_threads
  # the views session's reference pins, one per clock: '# reference CLOCK PIN ...' in its table's head
  set reference_table $::env(VIEW_VS_FLAT_REFERENCE)
  if {![file readable $reference_table]} {
    stop "$reference_table does not exist: the views session of $corner runs first and names the port reference"
  }
  set channel [open $reference_table]
  foreach line [split [read $channel] \n] {
    if {[string match "# reference\t*" $line]} {
      lassign [split $line \t] - clock pin
      set ::view_vs_flat_reference($clock) $pin
    }
  }
  close $channel
  if {[array size ::view_vs_flat_reference] == 0} {
    stop "$reference_table names no reference pin"
  }
  # sdc.tcl defines at_mean_arrival each time it is sourced; once it has been, at_mean_arrival gives
  # the views session's pin for its clock, in the words sdc.tcl gives (-clock CLOCK -reference_pin PIN)
  proc view_vs_flat_same_reference {clock} {
    if {![info exists ::view_vs_flat_reference($clock)]} {
      error "view_vs_flat: the views session named no reference pin for $clock"
    }
    set pin [get_pins -quiet $::view_vs_flat_reference($clock)]
    if {[llength $pin] != 1} {
      error "view_vs_flat: the reference pin $::view_vs_flat_reference($clock) of $clock is not in the flat netlist"
    }
    set ::clock_arrival::chosen($clock,[get_full_name $pin]) $pin
    return [list -clock $clock -reference_pin $pin]
  }
  proc view_vs_flat_after_source {command code result operation} {
    if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne [info body view_vs_flat_same_reference]} {
      rename ::at_mean_arrival {}
      proc ::at_mean_arrival {clock} [info body view_vs_flat_same_reference]
      puts "view_vs_flat: at_mean_arrival takes the views session's reference pins after [lindex $command 1]"
    }
  }
  trace add execution source leave view_vs_flat_after_source
  # flat_timing.tcl ends with exit 1 where the flat check misses; its figures stand all the same, so
  # the session goes on and takes its pins' slack. A session that read no design stops below.
  rename exit flat_timing_exit
  proc exit {{code 0}} {
    return -code error "scripts/flat_timing.tcl ended with exit $code"
  }
  if {[catch {source [file dirname [info script]]/flat_timing.tcl} message]} {
    puts "view_vs_flat: $message"
  }
  rename exit {}
  rename flat_timing_exit exit
  trace remove execution source leave view_vs_flat_after_source
  if {![info exists partitions] || [llength $partitions] == 0} {
    stop "scripts/flat_timing.tcl read no partition"
  }
} else {
  stop "VIEW_VS_FLAT_SIDE is '$side', not views or flat"
}

proc slack_of {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack] || abs($slack) >= $::unconstrained_ps} {
    return ""
  }
  return $slack
}

# leaf loads across the boundary: on a hierarchical pin of another partition (a chain from one
# partition straight to the next), the loads inside it
proc far_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inside [get_nets -quiet [get_full_name $pin]]
      if {[llength $inside] == 1} {
        lappend loads {*}[far_loads $inside]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst_of {pins kind} {
  set worst ""
  foreach pin $pins {
    set slack [slack_of $pin $kind]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# the port reference of each clock as the SDC took it, with that clock pin's rising arrival, early and
# late, in this session: '# reference CLOCK PIN EARLY_PS LATE_PS'
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    if {[dict exists $references $clock]} {
      stop "the SDC took two reference pins for $clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set references $clock [list [get_full_name $pin] $early $late]
  }
}
if {[dict size $references] == 0} {
  stop "the SDC took no reference pin (at_mean_arrival was not used, or the clocks are ideal)"
}

set channel [open $out_file w]
puts $channel "# scripts/view_vs_flat.tcl: side $side, corner $corner, mode func"
dict for {clock figures} $references {
  lassign $figures pin early late
  puts $channel [format "# reference\t%s\t%s\t%.3f\t%.3f" $clock $pin $early $late]
  puts [format "view_vs_flat: %s counts its port budgets from %s, arrival %.1f / %.1f ps (early / late)" \
    $clock $pin $early $late]
}
puts $channel "pin\tdirection\tsetup_ps\thold_ps"
set rows 0
foreach partition $partitions {
  set partition_name [get_full_name $partition]
  foreach pin [get_pins -of_objects $partition] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {$side eq "views"} {
      set targets [list $pin]
    } elseif {$direction eq "input"} {
      set inside [get_nets -quiet [get_full_name $pin]]
      set targets [expr {[llength $inside] == 1 ? [far_loads $inside] : {}}]
    } else {
      set targets [far_loads [get_nets -quiet -of_objects $pin]]
    }
    set figures {}
    foreach kind {max min} {
      set worst [worst_of $targets $kind]
      lappend figures [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
    puts $channel "[get_full_name $pin]\t$direction\t[join $figures \t]"
    incr rows
  }
}
close $channel
if {$rows == 0} {
  stop "no partition pin found"
}
puts "VIEW VS FLAT TABLE: $rows pins of [llength $partitions] partitions, side $side, corner $corner, in $out_file"
