# R13's revision B ECO script, as it stands at commit 0ad478a (eco/rev_b.tcl there), for the synthesis and
# layout of the RTL of 60ad8e7 (runs R13 and T20). Kept for that layout; no build step or CI runs it from this
# folder. It runs at 0ad478a: 'git checkout 0ad478a' and 'make eco-chan-b' (the project README, section Earlier layouts' ECOs).
source [file dirname [info script]]/../flow/d2d_chan/common.tcl

set start_database $::env(ECO_START)
set patch_netlist $::env(ECO_PATCH)
set result_name $::env(ECO_NAME)
set thread_count 4  ;# at most four threads for this stage on the shared machine
if {[info exists ::env(ECO_THREADS)]} {
  set thread_count $::env(ECO_THREADS)
}
set_thread_count $thread_count

read_libraries
read_db $start_database
set block [ord::get_db_block]
set database [ord::get_db]

# a built clock tree drives the register clock pins through buffers; a routed database has wires
set clock_port_net [[$block findBTerm clk_link] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
set routed [expr {[[$block findNet rd_en] getWire] ne "NULL"}]
read_constraints
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
set_routing_layers -signal M2-M6 -clock M4-M6

# ECO_DETAIL_ROUTE=0 stops a routed database's ECO at global route, timed on its estimate
set detail_route 1
if {[info exists ::env(ECO_DETAIL_ROUTE)]} {
  set detail_route $::env(ECO_DETAIL_ROUTE)
}

# extraction drops the router's patches from the database, so the routed start is timed on its
# own SPEF, and the routed result is extracted only after it is written
proc update_parasitics {} {
  set start_spef [file rootname $::start_database].spef
  if {!$::routed} {
    estimate_parasitics -placement
  } elseif {![info exists ::edited]} {
    if {![file exists $start_spef]} {
      error "no $start_spef beside the routed start database"
    }
    read_spef $start_spef
  } elseif {$::detail_route} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -global_routing
  }
}

proc loop_slack {name} {
  report_replay_loop $name
  set channel [open $::report_dir/${name}_replay_loop.rpt]
  regexp {slack (-?[0-9.]+) ps} [read $channel] -> slack
  close $channel
  return $slack
}

update_parasitics
set slack_before [loop_slack rev_b_start]
set worst_before [sta::worst_slack -max]

# the router follows the edits from here on a routed database, on the capacities of the partition's
# global_route.tcl
if {$routed} {
  set layer_adjustment 0.25
  set_global_routing_layer_adjustment M2-M6 $layer_adjustment
  global_route -start_incremental
}

# every start cell's place, to count the cells that the patch moves
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# the database keeps a bus bit's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "revision A's net $name is not in the database"
  }
  return $net
}

# a register by its RTL name; synthesis appends the kind of flop after a dollar sign
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first [db_name $name]\$ [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision A has [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc flop_qn {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

# a net that only one synthesis names so, checked by the name of its driver, which a later repair
# keeps when it buffers the net or resizes the driver; another synthesis of revision A needs the
# table again
proc find_synthesis_net {name driver_name} {
  set net [$::block findNet [db_name $name]]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || [$driver getName] ne [db_name $driver_name]} {
    error "revision A's net $name driven by $driver_name is not in the database: this is another\
      synthesis of revision A, and the patch's inputs must be found again by simulation"
  }
  return $net
}

# the changed net keeps its loads and gets the patch as driver; revision A's driver moves to a new net
proc take_over_net {name} {
  set net [find_net $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  set old [odb::dbNet_create $::block rev_a_[string map {[ _ ] {}} $name]]
  $driver disconnect
  $driver connect $old
  return [list $old $net]
}

# the register's D pin leaves revision A's next state for the patch's
proc take_over_d {name} {
  set pin [[find_register $name] findITerm D]
  set old [$pin getNet]
  set new [odb::dbNet_create $::block rev_b_[string map {/ _ $ _ [ _ ] {}} $name]_d]
  $pin disconnect
  $pin connect $new
  return [list $old $new]
}

# inputs of the patch: revision A's nets that compute the same values as the names of
# eco/rev_b_patch.v. Registers and ports are found by name. The synthesis nets of the table hold
# for the synthesis of the current RTL, found and proven by eco/rev_b_find_nets.py
# (python3 eco/rev_b_find_nets.py build/d2d_chan/1_synth.v, or make eco-find-nets, which checks the
# table); another synthesis needs the table again. Synthesis merged link control's run with
# count_en, and its seq_clear with inc_dropped.
set ports {}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports rx_ack\[$bit\] [find_net rx_ack\[$bit\]]
  dict set ports next_q\[$bit\] [find_net next_seq\[$bit\]]
}
foreach {port net driver} {
  next_less_one_1_n u_retry/_428_ u_retry/_878_
  next_less_one_3_n u_retry/_420_ u_retry/_870_
  next_less_one_6 u_retry/_414_ u_retry/_864_
  ack_to_next u_retry/_203_ u_retry/_612_
  ack_valid u_retry/_333_ u_retry/_754_
  rewind_n u_retry/_285_ u_retry/_694_
  restart_nak_n u_retry/_236_ u_retry/_645_
  clear_n u_retry/_319_ u_retry/_734_
  window_high u_retry/_451_ u_retry/_901_
  accept_replay_a[0] u_retry/_394_ u_retry/_844_
  accept_replay_a[1] u_retry/_409_ u_retry/_859_
  accept_replay_a[2] u_retry/_449_ u_retry/_899_
  run count_en u_link_ctrl/_05330_
  seq_clear inc_dropped u_link_ctrl/_05463_
  serve_pending u_ring_seg/_1491_ u_ring_seg/_3796_
  head_in_ring_n u_ring_seg/_1392_ u_ring_seg/_3682_
  rst_ring rst_ring u_reset_ring/u_second
  rst_link rst_link u_reset_link/u_second
} {
  dict set ports $port [find_synthesis_net $net $driver]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports read_q_n\[$bit\] [flop_qn u_retry/replay_seq\[$bit\]]
}
foreach {port flop} {
  read_valid_q_n u_retry/replay_valid
  replay_q_n u_retry/replay_active
  serve_state_2_n u_ring_seg/serve_q[2]
  head_write_n u_ring_seg/queue_write_q[0]
  head_data_0_n u_ring_seg/queue_data_q[0]
} {
  dict set ports $port [flop_qn $flop]
}

# the changed nets: revision A's value into the patch, revision B's out of it
set changed_nets {}
# d2d_retry's own loads of the read address and of read_now, also behind revision A's buffers, keep
# revision A's values, so that its replay and accept_hold logic do not wait for the patch; the patch
# overrides both where the values differ
proc keep_retry_loads {new old} {
  set queue [list $new]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match u_retry/* [$inst getName]]} {
        $iterm disconnect
        $iterm connect $old
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
for {set bit 0} {$bit < 6} {incr bit} {
  lassign [take_over_net rd_addr\[$bit\]] old new
  keep_retry_loads $new $old
  dict set ports read_addr_a\[$bit\] $old
  dict set ports read_addr\[$bit\] $new
  lappend changed_nets $old $new
}
lassign [take_over_net rd_en] old new
keep_retry_loads $new $old
dict set ports read_now_a $old
dict set ports read_now $new
lappend changed_nets $old $new
for {set bit 0} {$bit < 7} {incr bit} {
  lassign [take_over_d u_retry/replay_seq\[$bit\]] old new
  dict set ports read_q_d_a\[$bit\] $old
  dict set ports read_q_d\[$bit\] $new
  lappend changed_nets $old $new
}
foreach {port flop} {
  read_valid_d u_retry/replay_valid
  replay_d u_retry/replay_active
  resp_data_0_d u_ring_seg/resp_data_q[0]
} {
  lassign [take_over_d $flop] old new
  dict set ports ${port}_a $old
  dict set ports $port $new
  lappend changed_nets $old $new
}

# the three registers of revision B, under the names that synthesis gives them
set flop_master [$database findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
foreach {name port_d port_qn domain} {
  u_ring_seg/ack_skip_en_q$_SDFFE_PP0P_ skip_enable_d skip_enable_q_n clk_ring
  u_ring_seg/u_ack_skip_sync/meta_q$_SDFF_PP0_ meta_d meta_q_n clk_link
  u_ring_seg/u_ack_skip_sync/q$_SDFF_PP0_ sync_d sync_q_n clk_link
} {
  set flop [odb::dbInst_create $block $flop_master $name]
  foreach {port pin} [list $port_d D $port_qn QN] {
    set net [odb::dbNet_create $block rev_b_$port]
    [$flop findITerm $pin] connect $net
    dict set ports $port $net
  }
  lappend new_flops [list $flop $domain]
}

# revision A ties off ack_skip_en, which nothing reads: the tie cell and its buffer go
set removed_cells {}
set tied [find_net ack_skip_en]
foreach iterm [$tied getITerms] {
  set buffer [$iterm getInst]
  set tie_net [[$buffer findITerm A] getNet]
  foreach tie_pin [$tie_net getITerms] {
    if {[$tie_pin getInst] ne $buffer} {
      lappend removed_cells [[$tie_pin getInst] getName]
      odb::dbInst_destroy [$tie_pin getInst]
    }
  }
  lappend removed_cells [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tie_net
}

# revision A's accept_hold is one AO211 of accept_replay_a[0] & accept_replay_a[1],
# accept_replay_a[2] and window_high, whose replay terms arrive late; the patch drives the net from
# the AO211's inputs in its place, so that those terms pass one gate, and the AO211 goes
set accept_net [find_synthesis_net accept_hold u_retry/_902_]
foreach iterm [$accept_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set accept_gate [$iterm getInst]
  }
}
set accept_inputs {}
foreach iterm [$accept_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend changed_nets [$iterm getNet]
    lappend accept_inputs [$iterm getNet]
  }
}
lappend removed_cells [$accept_gate getName]
odb::dbInst_destroy $accept_gate
dict set ports accept_hold $accept_net
lappend changed_nets $accept_net

# the patch's cells from its mapped netlist, with its internal wires as new nets
set channel [open $patch_netlist]
set netlist [read $channel]
close $channel
# a cell of a generate loop comes as an escaped name, such as \g_read_addr[0].u_select
proc patch_name {name} {
  return rev_b_[string trim [string map {\\ {} [ _ ] {} . _} $name] _]
}
set new_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set inst [odb::dbInst_create $block [$database findMaster $master] [patch_name $name]]
  foreach {match pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set wire [string trim $wire]
    if {[dict exists $ports $wire]} {
      set net [dict get $ports $wire]
    } else {
      set net_name [patch_name $wire]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}
foreach entry $new_flops {
  lappend new_cells [lindex $entry 0]
}

# a cell of revision A whose every output has lost its last load with the accept_hold gate goes, and
# so on back through its inputs; with the table above the patch reads every input of the AO211, so
# none goes
proc sweep_unloaded {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [dict exists $::is_new_cell [$driver getName]]} {
      continue
    }
    set outputs {}
    set loaded 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL"} {
        continue
      }
      lappend outputs $other
      if {[llength [$other getBTerms]]} {
        set loaded 1
      }
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
        lappend ::changed_nets [$iterm getNet]
      }
    }
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
      set ::changed_nets [lsearch -all -inline -exact -not $::changed_nets $other]
      set nets [lsearch -all -inline -exact -not $nets $other]
      odb::dbNet_destroy $other
    }
  }
}
set is_new_cell {}
foreach inst $new_cells {
  dict set is_new_cell [$inst getName] 1
}
sweep_unloaded $accept_inputs
puts "patch: [llength $new_cells] cells, [llength $removed_cells] removed"

# first place: the mean of the cells each new cell connects to, repeated so that cells fed only by
# new cells follow their neighbours, from the mean of all the patch's neighbours. The floorplan's
# eco_region is not used: in run R6 the placer put d2d_retry's loop 20 to 30 um west of it, with
# about half of the sites there free, and cells held in the region lengthened the loop by its wires.
set placement_rounds 8
set wide_net 16  ;# pins; a reset or a select spread over the partition says nothing about the place
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
proc neighbour_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::wide_net} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
        continue
      }
      lappend places [list [dict exists $::is_new [$neighbour getName]] {*}[$neighbour getLocation]]
    }
  }
  return $places
}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
  foreach place [neighbour_places $inst] {
    lassign $place new x y
    if {!$new} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
}
foreach inst $new_cells {
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach inst $new_cells {
    set places [neighbour_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
      lassign $place new x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  }
}

# fillers leave a routed database while the new cells are legalized
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# only the new cells move: every other cell is locked while the legalizer runs. New cells keep two
# sites from their neighbours, as in the partition's fix stage, because a cell that abutted a scan
# flop there left the flop's SE pin without an access point (DRT-1231).
set padding_sites 2
proc legalize_new_cells {} {
  set statuses {}
  set names {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
      lappend names [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $names] -left $::padding_sites -right $::padding_sites
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}
legalize_new_cells

# sizes of the new cells, and buffers on nets that only new cells read: the resizer may not touch
# a start cell, nor a net with a start cell among its loads. Revision B's loop into raddr_in needs
# only to close in one cycle, and its margin is the one that the whole partition gets here.
set repair_margin 20.0  ;# ps lost from placement to global-route parasitics in run R3
# what revision A holds as dont_touch (its spare cells and their tie nets, flow/spares_common.tcl)
# stays so after the repair below, which needs the flags on every start cell for its own while
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [$inst getName] eq "rev_b_u_restart"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set old_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
      set old_loads 1
      break
    }
  }
  if {$old_loads || [llength [$net getBTerms]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
    dict set is_new [$inst getName] 1
  }
}
legalize_new_cells

# fillers that the new cells do not cover go back under their own names; the sites left beside the
# new cells in a covered filler's span get one-site fillers of its flavour
set fillers_removed {}
set gap_fillers 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set filler_master [$database findMaster $master]
  set x2 [expr {$x + [$filler_master getWidth]}]
  set y2 [expr {$y + [$filler_master getHeight]}]
  set covers {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $covers] == 0} {
    set filler [odb::dbInst_create $block $filler_master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    continue
  }
  lappend fillers_removed $name
  set site_master [$database findMaster [string map {FILLER_ FILLERxp5_} $master]]
  set site [$site_master getWidth]
  for {set site_x $x} {$site_x < $x2} {incr site_x $site} {
    set free 1
    foreach cover $covers {
      if {$site_x < [lindex $cover 1] && $site_x + $site > [lindex $cover 0]} {
        set free 0
      }
    }
    if {$free} {
      set filler [odb::dbInst_create $block $site_master REV_B_FILLER_$gap_fillers]
      $filler setOrient $orient
      $filler setLocation $site_x $y
      $filler setPlacementStatus PLACED
      incr gap_fillers
    }
  }
}

# clock: the nearest register of the same clock with no clock gate ahead of it gives its leaf net
set clock_roots {}
proc clock_root {net} {
  set start $net
  if {[dict exists $::clock_roots [$start getName]]} {
    return [dict get $::clock_roots [$start getName]]
  }
  set root ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set ::clock_roots [$start getName] $root
  return $root
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# scan: each new register goes into a chain of its clock ahead of the nearest scan register whose
# scan input comes from neither stage of a synchronizer, so a first stage still feeds only its second
proc chain_neighbour {inst domain} {
  set best NULL
  set best_distance 0
  foreach other [$::block getInsts] {
    if {[dict exists $::is_new [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set name [$other getName]
    if {[string match */u_*sync/q\$* $name]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {[clock_root $clock] ne $domain} {
      continue
    }
    set scan_in [[$other findITerm SI] getNet]
    set feeds_sync 0
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal] && [string match */u_*sync/meta_q\$* [[$iterm getInst] getName]]} {
        set feeds_sync 1
      }
    }
    if {$feeds_sync} {
      continue
    }
    set d [distance $inst $other]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no scan register of $domain beside [$inst getName]"
  }
  return $best
}

# clock: each new register goes on a leaf of its clock within reach, not on its scan neighbour's
# leaf by default. In run T17 the synchronizer's two registers joined their neighbour's leaf,
# clknet_leaf_247_clk_link_regs, which held the partition's latest clk_link registers; its load took
# them from 234.4 to 238.9 ps at SS (sign-off's extraction of revision A and of the ECO's result, the
# partition alone), and the block's insertion from 585.5 to 591.5 ps. A leaf in reach is one of the
# same clock, not behind a clock gate, whose buffer lies within the cluster diameter of the register;
# of those, one with room (fewer registers than the tree's clusters) first, and the one whose latest
# register is earliest on this session's parasitics. Run R12's revision B took the nearest leaf with
# room when none in reach had room: clknet_leaf_289_clk_link_regs, 57.6 um from meta_q, whose clock
# pin then read 61.2 ps of slew at TT against sign-off's 60 ps. A leaf out of reach is taken only
# when no leaf is in reach, the nearest.
set leaf_room 30  ;# registers, flow/d2d_chan/cts.tcl's cluster size
set leaf_reach 30.0  ;# um, flow/d2d_chan/cts.tcl's cluster diameter
proc leaf_with_room {flop domain} {
  set best ""
  set best_key {}
  set reach [dbu $::leaf_reach]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$driver getName]] || [clock_root $net] ne $domain} {
      continue
    }
    set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] {}]
    set latest 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    set d [distance $flop $driver]
    # in reach with room, then in reach and full, each by its latest register; out of reach, the nearest
    if {$d <= $reach} {
      set key [list [expr {[llength $sinks] < $::leaf_room ? 0 : 1}] $latest [llength $sinks]]
    } else {
      set key [list 2 $d [llength $sinks]]
    }
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "no leaf of $domain for [$flop getName]"
  }
  lassign $best_key class figure count
  set why [lindex [list "in reach with room" "in reach, full" "out of reach"] $class]
  return [list $best [format "%s, %d registers, %s" $why $count \
    [expr {$class < 2 ? [format "latest register %.1f ps" $figure] : [format "%.1f um" [microns $figure]]}]]]
}

set scan_report {}
set ring_flop [lindex $new_flops 0 0]
set meta_flop [lindex $new_flops 1 0]
set sync_flop [lindex $new_flops 2 0]
foreach {flops domain} [list [list $ring_flop] clk_ring [list $meta_flop $sync_flop] clk_link] {
  set after [chain_neighbour [lindex $flops 0] $domain]
  set clock [[$after findITerm CLK] getNet]
  set scan_enable [[$after findITerm SE] getNet]
  set previous [[$after findITerm SI] getNet]
  # the registers of one group (the synchronizer's two stages) share the first one's leaf, so that
  # no skew falls between them
  lassign [leaf_with_room [lindex $flops 0] $domain] leaf why
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    lappend changed_nets $leaf $scan_enable
    lappend scan_report "[$flop getName] on clock net [$leaf getName] ($why)"
  }
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $previous
  lappend scan_report "[join [lmap flop $flops {$flop getName}] {, }] ahead of [$after getName] in its chain"
}

# each input of the patch from the copy of its net, behind revision A's buffers, nearest to the
# cell; the flops' and the patch's own nets stay as they are
proc net_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [dict exists $::is_new [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}
set near_copies 0
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match rev_* [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best $net
    set best_distance 1e18
    foreach copy [net_copies $net] {
      foreach pin [$copy getITerms] {
        if {[$pin isOutputSignal]} {
          lassign [[$pin getInst] getLocation] copy_x copy_y
          set d [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
          if {$d < $best_distance} {
            set best $copy
            set best_distance $d
          }
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend changed_nets $net
      incr near_copies
    }
  }
}

# a routed database: new wires for every net whose pins changed, then the router's incremental pass
set rerouted {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
foreach net $changed_nets {
  dict set rerouted [$net getName] $net
}
if {$routed} {
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {$detail_route} {
    # an incremental detailed route on revision A's layout did not converge in the partition's fix
    # stage (runs R6 and R7: DRT-1231 on untouched scan pins, then 25 to 112 violations left), so
    # every signal wire is taken off and the layout is routed again. The guides stay: revision A's
    # for the nets that the patch leaves alone, the incremental global route's for the rest. A new
    # global route of the whole partition (the first revision B on R7) moved the untouched nets'
    # paths: setup missed by 54.4 ps into u_tx_build/ready_q, and u_bond_mon/net3199 broke the slew
    # limit, where revision A on its own guides met both (closing notes of the sign-off tool, ECOs:
    # destroying every wire and keeping the guides held slack within 7 ps)
    # Revision A's clock wires stay, but for the leaves that gained a register above: run T17
    # routed them again with the rest, and the registers that the patch left alone moved by -3.8 to
    # +6.4 ps at SS (sign-off's extraction, the partition alone)
    set unguided {}
    set kept_clock_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr kept_clock_nets
        continue
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] $net
      }
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
    puts "revision A's wires kept on $kept_clock_nets clock nets"
    if {[llength $unguided]} {
      error "[llength $unguided] nets have no route guide after the incremental global route: [lrange $unguided 0 9]"
    }
    # the router can stop with DRT-1231 on a pin of a cell that nothing touched (closing notes of
    # the sign-off tool, ECOs); the nets of the pins that it names lose their wires and the router
    # starts again
    set route_attempts 4  ;# each attempt runs the router's first pass again
    for {set attempt 1} {1} {incr attempt} {
      set attempt_log $report_dir/${result_name}_route_attempt_$attempt.log
      if {![catch {tee -file $attempt_log [list detailed_route -verbose 1 -output_drc $report_dir/${result_name}_route_drc.rpt]} message]} {
        break
      }
      if {$attempt == $route_attempts || ![string match *DRT-1231* $message] || ![file exists $attempt_log]} {
        error "detailed route failed on attempt $attempt: $message"
      }
      set channel [open $attempt_log]
      set text [read $channel]
      close $channel
      set cleared 0
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          error "DRT-1231 names $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set rerouted [$net getName] $net
          incr cleared
        }
      }
      puts "detailed route attempt $attempt stopped on DRT-1231; $cleared nets lose their wires"
      if {!$cleared} {
        error "detailed route stopped on DRT-1231 and no named net had a wire left to remove"
      }
    }
  }
}
check_placement -verbose
global_connect
set edited 1

# database, DEF and netlist before extraction, which drops the router's patches from the database
write_db $build_dir/$result_name.odb
write_def $build_dir/$result_name.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  TAPCELL_ASAP7_75t_L} $build_dir/$result_name.v

# what changed, and the loop into raddr_in on the same parasitics as before
update_parasitics
set slack_after [loop_slack rev_b_result]
set worst_after [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/${result_name}_worst_paths.rpt

set moved {}
set removed $removed_cells
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed && $name ni $fillers_removed} {
      lappend removed $name
    }
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
set added_fillers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr added_fillers
  }
}
set masters {}
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}

set channel [open $report_dir/${result_name}_eco.rpt w]
puts $channel "start database $start_database"
puts $channel "clock tree built $::clock_tree_built, routed $routed"
puts $channel "cells added [llength $new_cells]"
foreach master [lsort [dict keys $masters]] {
  puts $channel [format "  %-24s %3d" $master [dict get $masters $master]]
}
puts $channel "cells removed [llength $removed]: [lsort $removed]"
puts $channel "fillers removed [llength $fillers_removed], added $added_fillers"
puts $channel "cells moved [llength $moved]: [lsort $moved]"
puts $channel "nets rerouted [dict size $rerouted]"
puts $channel "patch inputs moved to a nearer buffered copy $near_copies"
puts $channel [join $scan_report \n]
puts $channel [format "replay loop setup slack at SS: %.1f ps before, %.1f ps after" $slack_before $slack_after]
puts $channel [format "worst setup slack at SS: %.1f ps before, %.1f ps after" $worst_before $worst_after]
close $channel
puts [exec cat $report_dir/${result_name}_eco.rpt]

