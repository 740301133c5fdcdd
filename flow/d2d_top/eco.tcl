# The last violations that sign-off reports on the routed top, mended on the routed database: a
# BUFx2 in front of each hold endpoint, a buffer for the pins of each net over the slew limit. The list comes from sign-off's own reports of the run (TOP_ECO_SIGNOFF, the folder of
# 'signoff run'), so the fix targets what sign-off read; every other cell stays where it is.
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
# one or more sign-off folders (revision A's and revision B's runs share the top's database)
set signoff_dirs $::env(TOP_ECO_SIGNOFF)

# failing hold endpoints of every mode and corner (sta.tsv, 'slack min hold' rows below zero) and
# pins over the slew limit (max_slew.rpt, VIOLATED rows)
set hold_pins {}
set slew_pins {}
foreach tsv [concat {*}[lmap dir $signoff_dirs {glob -nocomplain $dir/timing/*/*/sta.tsv}]] {
  set channel [open $tsv]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min" && [lindex $fields 4] < 0} {
      set pin [lindex $fields 5]
      if {$pin ni $hold_pins} { lappend hold_pins $pin }
    }
  }
  close $channel
}
foreach report [concat {*}[lmap dir $signoff_dirs {glob -nocomplain $dir/timing/*/*/max_slew.rpt}]] {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin] && $pin ni $slew_pins} {
      lappend slew_pins $pin
    }
  }
  close $channel
}
foreach dir $signoff_dirs {
  if {[llength [glob -nocomplain $dir/timing/*/*/sta.tsv]] == 0} {
    utl::error FLW 50 "no sign-off timing tables under $dir"
  }
}
utl::info FLW 51 "[llength $hold_pins] hold endpoints, [llength $slew_pins] pins over the slew limit"

# Flat setup short of the flat window's band across a partition's input (the flat check reads both
# levels' netlists and extraction; the top's own sign-off times the partitions on their views).
# Where the flat layout keeps less than flat_setup_target of setup at SS through a partition input
# and the same pin keeps hold at FF, the top's hold buffers nearest the pin go, one for each 17 ps
# short, as far as FF hold allows, flat and in the top's own sign-off: run T15's flat check missed
# setup by 2.7 ps from fab_tx_valid[0] into P0's skid clock gate while that pin kept 18.4 ps of
# hold at FF, and run T16's boundary trace (runs/t16_top_route/boundary_trace.txt) found two top hold
# buffers (41 ps at SS) ahead of P0's fab_rx_ready where the flat layout kept 39.2 ps of hold at FF.
# TOP_ECO_FLAT names the tables of flow/d2d_top/flat_window.tcl at SS and at FF, of revision A and
# of revision B (whose ECO routes the partition again and moved these paths by 7 to 8 ps in T16):
# each pin takes its worst setup and worst hold over the tables.
set flat_setup_gain 17.0   ;# ps at SS for each BUFx2 hold buffer removed (T14: 18.5 to 21.8 ps)
set flat_hold_cost 12.0    ;# ps at FF for each one (T14: 9.1 to 11.0 ps)
set flat_setup_target 12.0 ;# ps at SS: the flat window's guard band (scripts/guard_bands.toml) and 2 ps
set flat_hold_floor 12.0   ;# ps of flat hold at FF that a removal must leave: the same band and 2 ps
set top_hold_floor 4.0     ;# ps of the top's own sign-off hold at the pin that a removal must leave: its band and 2 ps
set flat_tables [expr {[info exists ::env(TOP_ECO_FLAT)] ? $::env(TOP_ECO_FLAT) : {}}]
set flat_fixes {}
if {[llength $flat_tables]} {
  set window [dict create]
  foreach table $flat_tables {
    if {![file readable $table]} {
      utl::error FLW 62 "the flat window table $table does not exist"
    }
    set channel [open $table]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
      lassign [split $line \t] pin corner setup hold
      if {[dict exists $window $pin $corner]} {
        lassign [dict get $window $pin $corner] old_setup old_hold
        foreach name {setup hold} {
          set old [set old_$name]
          set value [set $name]
          if {$old eq "none"} {
            continue
          }
          if {$value eq "none" || $old < $value} {
            set $name $old
          }
        }
      }
      dict set window $pin $corner [list $setup $hold]
    }
    close $channel
  }
  # the top's own hold at each partition pin, worst over the probes' modes and corners (sta.tsv)
  set top_hold [dict create]
  foreach tsv [concat {*}[lmap dir $signoff_dirs {glob -nocomplain $dir/timing/*/*/sta.tsv}]] {
    set channel [open $tsv]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
        set pin [lindex $fields 5]
        set value [expr {[lindex $fields 4] * 1000.0}]
        if {![dict exists $top_hold $pin] || [dict get $top_hold $pin] > $value} {
          dict set top_hold $pin $value
        }
      }
    }
    close $channel
  }
  dict for {pin corners} $window {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      utl::error FLW 59 "the flat window tables give $pin at one corner only"
    }
    set setup [lindex [dict get $corners SS] 0]
    set hold [lindex [dict get $corners FF] 1]
    if {$setup eq "none" || $hold eq "none" || $setup >= $flat_setup_target} continue
    set wanted [expr {int(ceil(($flat_setup_target - $setup) / $flat_setup_gain))}]
    set allowed [expr {int(floor(($hold - $flat_hold_floor) / $flat_hold_cost))}]
    set own "none"
    if {[dict exists $top_hold $pin]} {
      set own [dict get $top_hold $pin]
      set allowed [expr {min($allowed, int(floor(($own - $top_hold_floor) / $flat_hold_cost)))}]
    }
    set count [expr {min($wanted, $allowed)}]
    utl::info FLW 60 [format "flat: %s setup %.1f ps at SS, hold %.1f ps at FF, own hold %s ps: %d hold buffers wanted, %d allowed" \
      $pin $setup $hold $own $wanted $allowed]
    if {$count > 0} {
      lappend flat_fixes [list $pin $count]
    }
  }
}
if {[llength $hold_pins] == 0 && [llength $slew_pins] == 0 && [llength $flat_fixes] == 0} {
  write_db $top_dir/eco.odb
  exit
}

# every placed cell is held while the new ones are legalized; fillers and decaps give way only
# around the new cells (below), since filling the whole block again left an untouched flop's SE pin
# without an access point (DRT-1231)
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
global_route -start_incremental

# the hold buffers that the flat window lets go (above)
set flat_removals {}
foreach fix $flat_fixes {
  lassign $fix pin count
  # back from the pin along its chain of single-fanout buffers (the port's own buffer among them),
  # removing the hold buffers (BUFx2 named hold*), nearest the pin first
  set sink [get_pins $pin]
  while {$count > 0} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set out_net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] != 0} break
    set inst [sta::sta_to_db_inst $cell]
    if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      # not a hold buffer: go on from its input
      set sink [get_pins [get_full_name $cell]/A]
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set load [lindex $loads 0]
    $load disconnect
    $load connect $in_net
    set held_name [$inst getName]
    set held_cells [lsearch -all -inline -not -exact $held_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend touched_flat [$in_net getName]
    lappend flat_removals "$held_name (before $pin)"
    # the load that the buffer drove (the walk's current pin) now hangs on the buffer's input net,
    # and the walk goes on from there
    incr count -1
  }
}
utl::info FLW 61 "flat: [llength $flat_removals] hold buffers removed: [join $flat_removals {, }]"

# one BUFx2 in front of each hold endpoint, beside it
set hold_cell BUFx2_ASAP7_75t_L
set touched [expr {[info exists touched_flat] ? $touched_flat : {}}]
set index 0
foreach name $hold_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend touched eco_hold_net_$index
  incr index
}

# the pins of a net over the slew limit get a buffer of their own, placed three quarters of the way
# from the net's driver to them, so that each side carries part of the wire (midway, the router
# found no access point on an untouched flop's SE pin beside the buffer, DRT-1231) (run T14: four SE pins of the error
# log at 321.1 ps at FF on a net that a BUFx24 already drives)
set slew_cell BUFx12f_ASAP7_75t_L
set by_net [dict create]
foreach name $slew_pins {
  dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}
set resized {}
set index 0
dict for {net_name names} $by_net {
  set net [get_nets $net_name]
  set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + 3 * $sum_x / [llength $names]) / 4}]
  set y [expr {($driver_y + 3 * $sum_y / [llength $names]) / 4}]
  lappend touched $net_name
  insert_buffer -buffer_cell $slew_cell -net $net -load_pins [get_pins $names] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  lappend touched eco_slew_net_$index
  lappend resized eco_slew_$index
  incr index
}
# fillers and decaps within filler_clearance of a new cell are removed, so that it finds a place
set filler_clearance [ord::microns_to_dbu 4.0]
set new_cells [lmap cell [get_cells eco_*] {sta::sta_to_db_inst $cell}]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach cell $new_cells {
    lassign [$cell getLocation] cell_x cell_y
    if {abs($x - $cell_x) < $filler_clearance && abs($y - $cell_y) < $filler_clearance} {
      set held_cells [lsearch -all -inline -not -exact $held_cells $inst]
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 58 "$removed fillers and decaps removed around [llength $new_cells] new cells"
# off the partitions and into the west region's group where they fall there (legalize.tcl)
source $::env(TOP_FLOW)/legalize.tcl
legalize_top_cells
detailed_placement
foreach inst $held_cells { $inst setPlacementStatus PLACED }
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
# the router can stop with DRT-1231 on a pin that nothing touched (the partition's ECO, eco/rev_b.tcl,
# met it too); the nets of the pins that it names lose their wires and the router starts again
set route_iterations 64
set route_attempts 4
set access_reach [ord::microns_to_dbu 3.0]
for {set attempt 1} {1} {incr attempt} {
  set attempt_log $top_dir/logs/eco_route_attempt_$attempt.log
  if {![catch {tee -file $attempt_log [list detailed_route -droute_end_iter $route_iterations \
      -output_drc $top_dir/reports/eco_drc.rpt -verbose 1]} message]} {
    break
  }
  if {$attempt == $route_attempts || ![string match *DRT-1231* $message]} {
    utl::error FLW 54 "ECO detailed route failed on attempt $attempt: $message"
  }
  set channel [open $attempt_log]
  set text [read $channel]
  close $channel
  set cleared 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set sta_pin [get_pins -quiet [string map {\\ {}} $pin]]
    if {[llength $sta_pin] == 0} {
      utl::error FLW 55 "DRT-1231 names $pin, which is not in the database"
    }
    # the named pin's own net and every signal net with a pin on a cell within access_reach of its
    # cell lose their wires, since the wires already there can leave the pin no access point
    set pin_inst [[sta::sta_to_db_pin $sta_pin] getInst]
    lassign [$pin_inst getLocation] pin_x pin_y
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) > $access_reach || abs($y - $pin_y) > $access_reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  utl::info FLW 56 "ECO detailed route attempt $attempt stopped on DRT-1231; $cleared nets lose their wires"
  if {!$cleared} {
    utl::error FLW 57 "DRT-1231 and no named net had a wire left to remove"
  }
}
utl::info FLW 53 "ECO: [llength $hold_pins] hold buffers ([join $hold_pins {, }]), [llength $resized] slew buffers for [join $slew_pins {, }], [llength $flat_removals] hold buffers removed for flat setup"
write_db $top_dir/eco.odb
