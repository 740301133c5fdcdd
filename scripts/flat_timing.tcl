set corner $::env(FLAT_CORNER)
set ::MODE $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set chan_netlist $::env(CHAN_NETLIST)
set chan_spef $::env(CHAN_SPEF)
set top_sdc $::env(TOP_SDC)
# 0 reads no parasitics, for a look at placed netlists; such a run always fails
set with_parasitics $::env(FLAT_PARASITICS)
set report_dir $::env(REPORT_DIR)
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# a check that cannot run fails, so every input must exist before anything is read
set missing {}
set inputs [list $top_netlist $chan_netlist $top_sdc]
if {$with_parasitics} {
  lappend inputs $top_spef $chan_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FLAT TIMING FAIL: the routed data do not exist yet, missing [join $missing {, }]"
  exit 1
}
file mkdir $report_dir
set stem $report_dir/${corner}_$::MODE

# the Liberty parts that the netlists use, LVT and SLVT, and the replay macro's only (typical) view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach flavour {LVT SLVT} {
  foreach part $lib_parts {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# the partition's netlist defines the module that the top instantiates as a macro
read_verilog $chan_netlist
read_verilog $top_netlist
link_design d2d_top

set partitions [get_cells -filter "ref_name == d2d_chan" *]
if {[llength $partitions] == 0} {
  puts "FLAT TIMING FAIL: $top_netlist instantiates no d2d_chan"
  exit 1
}
if {$with_parasitics} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $chan_spef
  }
}

# A partition whose parasitics did not attach leaves its 55,000 drivers unannotated; ties and ports
# may leave a few. An output on no net (the tree builder's clkload cells: 577 of the 601 drivers
# that run T6 listed) has nothing to annotate and is not counted.
set unannotated_share_limit 0.001
report_parasitic_annotation -report_unannotated > $stem.annotation.txt
set channel [open $stem.annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FLAT TIMING FAIL: report_parasitic_annotation gave no count ($stem.annotation.txt)"
  exit 1
}
set unannotated $partial
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    incr floating
  } else {
    incr unannotated
  }
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "parasitics: $unannotated of $drivers drivers unannotated or partly annotated ($floating outputs on no net left out of $listed listed)"

# the clock tree is built, so the SDC propagates the clocks
set ::clock_tree_built 1
source $top_sdc
# the partitions' own exceptions on their scan pins (constraints/d2d_chan.sdc, which the flat
# session does not read): in func scan_en is 0, so no SI pin captures and nothing reads scan_out.
# At the top a chain passes from one partition's scan_out to the next one's scan_in, a path that
# the top's own port exceptions do not reach
if {$::MODE eq "func"} {
  set scan_inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == d2d_chan" *]] {
    if {[string match */scan_in* [get_full_name $pin]]} {
      lappend scan_inputs $pin
    }
  }
  if {[llength $scan_inputs] == 0} {
    puts "FLAT TIMING FAIL: no partition scan_in pin found for the func exception"
    exit 1
  }
  set_false_path -setup -through $scan_inputs
}

# the partitions' pins, which every path that crosses a partition boundary passes
set boundary [get_pins -of_objects $partitions]
puts "[llength $partitions] partitions, [llength $boundary] boundary pins, corner $corner, mode $::MODE"
if {!$with_parasitics} {
  miss "parasitics: none read, so every figure here is an estimate"
} elseif {$unannotated > $unannotated_share_limit * $drivers} {
  miss "parasitics: $unannotated of $drivers drivers unannotated or partly annotated"
}

proc worst {kind through} {
  set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set path_count 20  ;# paths kept in each report, for the record
foreach kind {max min} check {setup hold} {
  set slack [worst $kind $boundary]
  report_checks -path_delay $kind -through $boundary -group_path_count $path_count -format end > $stem.$check.txt
  report_checks -path_delay $kind -through $boundary -fields {slew cap fanout} -digits 1 >> $stem.$check.txt
  if {$slack eq ""} {
    miss "$check: no timed path crosses a partition boundary"
    continue
  }
  puts [format "boundary %s slack %.1f ps (%s %s)" $check $slack $corner $::MODE]
  if {$slack < 0} {
    miss [format "boundary %s slack %.1f ps (%s %s)" $check $slack $corner $::MODE]
  }
}

# insertion delay and skew over every register of the block, in func at each corner, late arrivals
# (the SDC's derates) of each clock's rising edge at the register clock pins; the insertion limit is
# read at SS, the skew limit at SS and FF. The partitions' clock pins are compared at the first cell
# input inside each partition on the pin's net, which sits behind the same wire in every partition.
set insertion_limit 595.0  ;# ps, specification targets, at SS
set skew_limit 100.0       ;# ps, specification targets, at SS and FF
set pin_spread_limit 30.0  ;# ps, specification targets: the partitions' clock pins, at SS and FF
if {$::MODE eq "func"} {
  set channel [open $stem.clock.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    set count 0
    set latest -1e9
    set earliest 1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        miss "$name: no arrival at [get_full_name $pin] ('$arrival')"
        continue
      }
      incr count
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      miss "$name reaches no register"
      continue
    }
    set skew [expr {$latest - $earliest}]
    set line [format "%s: %d registers at %s, insertion %.1f to %.1f ps, skew %.1f ps; latest %s, earliest %s" \
      $name $count $corner $earliest $latest $skew $latest_pin $earliest_pin]
    puts $line
    puts $channel $line
    if {$corner eq "SS" && $latest > $insertion_limit} {
      miss [format "%s insertion delay %.1f ps at %s, over %.0f ps" $name $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      miss [format "%s skew %.1f ps at %s, over %.0f ps" $name $skew $corner $skew_limit]
    }
    # The top's sign-off counts the port budgets from the mean of the top's own registers (signoff's
    # sdc.tcl leaves the partitions' instances out), this session from the mean of every register;
    # both means are reported, midway between early and late arrival as sdc.tcl takes them
    set top_sum 0.0
    set top_count 0
    set all_sum 0.0
    set all_count 0
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      set middle [expr {($early + $late) / 2}]
      set all_sum [expr {$all_sum + $middle}]
      incr all_count
      if {![string match gen_chan* [get_full_name $pin]]} {
        set top_sum [expr {$top_sum + $middle}]
        incr top_count
      }
    }
    if {$top_count > 0 && $all_count > 0} {
      set line [format "%s: port reference at %s, the top's %d registers' mean %.1f ps, all %d registers' mean %.1f ps" \
        $name $corner $top_count [expr {$top_sum / $top_count}] $all_count [expr {$all_sum / $all_count}]]
      puts $line
      puts $channel $line
    }

    # the partitions' clock pins
    set pin_arrivals {}
    foreach partition $partitions {
      set partition_name [get_full_name $partition]
      set net [get_nets -quiet $partition_name/$name]
      set first ""
      if {[llength $net] == 1} {
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
            continue
          }
          set arrival [get_property $leaf arrival_max_rise]
          if {[string is double -strict $arrival] && ($first eq "" || $arrival < $first)} {
            set first $arrival
          }
        }
      }
      if {$first eq ""} {
        miss "$name: no arrival at the first cell inside $partition_name"
        continue
      }
      lappend pin_arrivals $first
    }
    if {[llength $pin_arrivals] == [llength $partitions]} {
      set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
      set line [format "%s: partition clock pins at %s %s ps (first cell inside), spread %.1f ps" \
        $name $corner [join [lmap time $pin_arrivals {format %.1f $time}] " "] $spread]
      puts $line
      puts $channel $line
      if {$spread > $pin_spread_limit} {
        miss [format "%s partition clock pins %.1f ps apart at %s, over %.0f ps" $name $spread $corner $pin_spread_limit]
      }
    }
  }
  close $channel
}

if {[llength $misses]} {
  puts "FLAT TIMING FAIL: [llength $misses] misses at $corner in $::MODE"
  exit 1
}
puts "FLAT TIMING PASS: $corner $::MODE"
