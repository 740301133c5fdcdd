set flow_dir [file normalize [file dirname [info script]]]
set project_root [file normalize $flow_dir/../..]
set build_dir [file normalize $::env(CHAN_BUILD)]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

# eight threads at most on the shared machine, the same count in every run so results repeat
set thread_count 8
set_thread_count $thread_count

# slow corner only: setup at SS sets the link clock; hold is repaired after the clock tree
set vt_flavours {LVT SLVT}
set macro_name fakeregfile_64x64
set cell_libraries {}
foreach flavour $vt_flavours {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    set pattern asap7sc7p5t_[string map [list * ${flavour}_SS_nldm] $group]
    lappend cell_libraries {*}[glob $platform_dir/lib/NLDM/$pattern]
  }
}
set macro_library $platform_dir/lib/NLDM/$macro_name.lib
set technology_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/$macro_name.lef

# the platform's list less the scan flops, which repair may size, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set slvt_cells *_ASAP7_75t_SL

proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach library $::cell_libraries {
    read_liberty $library
  }
  read_liberty $::macro_library
}

proc read_constraints {} {
  read_sdc $::project_root/constraints/d2d_chan.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# the macros in name order
proc replay_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $macros] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc lane_units {} {
  return {d2d_lane_steer d2d_lane_restore d2d_bond_mon}
}

# instance paths of the given units, from the module names that hierarchical synthesis writes
proc unit_instances {units} {
  set channel [open $::build_dir/1_synth.v]
  set netlist [read $channel]
  close $channel
  set paths {}
  foreach {line unit path} [regexp -all -inline -line {^module \\?(\w+)\$d2d_chan\.(\S+) } $netlist] {
    if {$unit in $units} {
      lappend paths [string map {. /} $path]
    }
  }
  return $paths
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# bands from north to south, found from the macros: lane band, macro row, flit band
proc bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_bottom [$core yMax]
  set row_top [$core yMin]
  foreach macro [replay_macros] {
    set box [$macro getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  return [list \
    lane [list [$core yMax] $row_top] \
    macro [list $row_top $row_bottom] \
    flit [list $row_bottom [$core yMin]]]
}

# the macro row's south edge in um, chosen by the floorplan
proc macro_row_bottom {} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] macro_row_bottom] getValue]
}

proc is_physical_only {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# cell area and free area of each band, with the centre of each cell deciding its band
proc band_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set result {}
  foreach {band range} [bands] {
    lassign $range top bottom
    set free [expr {double($width) * ($top - $bottom)}]
    foreach macro [replay_macros] {
      set box [$macro getBBox]
      set overlap [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
      if {$overlap > 0} {
        set free [expr {$free - double([$box getDX]) * $overlap}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {[is_macro $inst] || ![$inst isPlaced]} {
        continue
      }
      set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      if {$y < $bottom || $y >= $top} {
        continue
      }
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    dict set result $band [expr {100.0 * $used / $free}]
  }
  return $result
}

proc placed_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst] && ![is_physical_only $inst] && [$inst isPlaced]} {
      incr cells
    }
  }
  return $cells
}

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst] && ![is_physical_only $inst]} {
      incr cells
    }
  }
  return $cells
}

# cell count, utilization per band and the worst setup paths at SS in the current mode
proc report_stage {name} {
  set report $::report_dir/$name.rpt
  set channel [open $report w]
  puts $channel "stage $name, mode $::MODE, corner SS"
  puts $channel "cells [count_cells]"
  puts $channel "macros [llength [replay_macros]]"
  if {[llength [replay_macros]] && [[lindex [replay_macros] 0] isPlaced] && [placed_cells] > 0} {
    foreach {band percent} [band_utilization] {
      puts $channel [format "utilization %s %.1f%%" $band $percent]
    }
  } else {
    puts $channel "utilization per band: cells not placed yet"
  }
  puts $channel [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
  puts $channel [format "total negative slack %.1f ps" [sta::total_negative_slack -max]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 >> $report
  puts [exec head -8 $report]
}

# the one-cycle loop from the read pointer and the received acknowledgement to the macros' read
# address, which sets the replay depth (specification, Go-back-N: transmitter); revision A keeps
# 120 ps. The loop's registers are found as the startpoints of the paths into raddr_in.
proc report_replay_loop {name} {
  set ends [get_pins u_replay_buf/u_ram*/raddr_in*]
  set paths [find_timing_paths -path_delay max -to $ends -group_path_count 10000 -endpoint_path_count 500 -unique_paths_to_endpoint]
  set starts {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    regsub {\\?\[\d+\\?\].*$} $start "" register
    dict set starts $register 1
  }
  set report $::report_dir/${name}_replay_loop.rpt
  set channel [open $report w]
  puts $channel [format "replay loop worst setup slack %.1f ps (revision A needs 120 ps)" [get_property [lindex $paths 0] slack]]
  puts $channel "registers into raddr_in: [lsort [dict keys $starts]]"
  close $channel
  report_checks -path_delay max -to $ends -fields {fanout cap slew} -digits 1 >> $report
  puts [exec head -2 $report]
}

# repair holds the replay read-address loop to a budget tighter than the clock's, so that the
# revision B skip logic still fits in one cycle: the margin covers the 20 ps lost from placement to
# global-route parasitics in run R3 above the 120 ps that revision A keeps
set replay_loop_target 150.0  ;# ps of setup slack on placement parasitics

proc replay_loop_ends {} {
  return [get_pins u_replay_buf/u_ram*/raddr_in*]
}

proc tighten_replay_loop {} {
  if {$::MODE ne "func"} {
    return
  }
  set period [get_property [get_clocks clk_link] period]
  set_max_delay [expr {$period - $::replay_loop_target}] -to [replay_loop_ends]
}

proc release_replay_loop {} {
  if {$::MODE ne "func"} {
    return
  }
  unset_path_exceptions -setup -to [replay_loop_ends]
}

# Setup repair holds the fabric's two control inputs to a budget tighter than the SDC's by
# control_input_margin; hold repair and every report read the SDC's own budget. The top times these
# pins on the partition's views, which carry none of the on-chip variation of the top's clock tree
# (write_timing_model sets the derates aside), after the top's port buffer: run T16's boundary trace
# (runs/t16_top_route/boundary_trace.txt) read 37.8 ps of setup at SS from fab_tx_valid with the
# partition alone and 2.1 ps on the flat layout. The margin covers those 35.7 ps and the top's
# 5 ps band (scripts/guard_bands.toml), with room for the spread between builds
set control_input_margin 50.0  ;# ps

proc control_inputs {} {
  return [get_ports {fab_tx_valid fab_rx_ready}]
}

proc tighten_control_inputs {} {
  if {$::MODE ne "func"} {
    return
  }
  set_input_delay {*}$::link_outside -max [expr {$::fabric_budget + $::control_input_margin}] [control_inputs]
}

proc release_control_inputs {} {
  if {$::MODE ne "func"} {
    return
  }
  set_input_delay {*}$::link_outside -max $::fabric_budget [control_inputs]
}
