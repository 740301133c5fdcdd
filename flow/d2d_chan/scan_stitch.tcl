source [file dirname [info script]]/common.tcl
load_stage 4_1_global

set block [ord::get_db_block]
set database [ord::get_db]
set link_chains 16  ;# Edisto-D2D specification, section Clock trees and scan: 16 clk_link chains and 1 clk_ring chain
set ring_chain 16
set lockup_cell DLLx1_ASAP7_75t_L  ;# transparent while the clock is low: the next stage gains half a cycle of hold

# the clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop that a flop's output reaches through combinational cells of its own instance path
proc reached_flop {flop prefix} {
  set frontier [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string first $prefix/ [$inst getName]] != 0} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return NULL
}

# scan flops by clock port
set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domain_flops [clock_root $inst] $inst
  }
}
foreach root [dict keys $domain_flops] {
  if {$root ni {clk_link clk_ring}} {
    error "scan flops clocked from '$root': [llength [dict get $domain_flops $root]]"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc west_to_east {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[centre $flop] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# clk_link chains: equal slices of the flops from north to south, each run west to east
set keyed {}
foreach flop [dict get $domain_flops clk_link] {
  lappend keyed [list [lindex [centre $flop] 1] $flop]
}
set by_height {}
foreach entry [lsort -integer -decreasing -index 0 $keyed] {
  lappend by_height [lindex $entry 1]
}
set slice [expr {double([llength $by_height]) / $link_chains}]
set chains {}
for {set chain 0} {$chain < $link_chains} {incr chain} {
  set first [expr {round($chain * $slice)}]
  set last [expr {round(($chain + 1) * $slice) - 1}]
  dict set chains $chain [west_to_east [lrange $by_height $first $last]]
}
dict set chains $ring_chain [west_to_east [dict get $domain_flops clk_ring]]

# each synchronizer's second stage follows its first, so no chain ends on a first stage and
# the first stage feeds only its second (crossings)
set moved 0
foreach path [unit_instances d2d_sync] {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend stages $inst
    }
  }
  foreach stage $stages {
    set second [reached_flop $stage $path]
    if {$second eq "NULL"} {
      continue
    }
    dict for {chain flops} $chains {
      set index [lsearch -exact $flops $second]
      if {$index >= 0} {
        dict set chains $chain [lreplace $flops $index $index]
      }
    }
    dict for {chain flops} $chains {
      set index [lsearch -exact $flops $stage]
      if {$index >= 0} {
        dict set chains $chain [linsert $flops [expr {$index + 1}] $second]
      }
    }
    incr moved
  }
}

# a flop whose D comes from another clock's register, through a few gates, is the first stage of a
# crossing; one that ends a chain gets a scan path from outside into that stage, so it moves to the
# front of its chain
proc foreign_driven {flop} {
  set own [clock_root $flop]
  set frontier [list [list [[$flop findITerm D] getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $depth > 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        if {[clock_root $driver] ne $own} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

dict for {chain flops} $chains {
  set turns 0
  while {[foreign_driven [lindex $flops end]] && $turns < [llength $flops]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr turns
  }
  dict set chains $chain $flops
}

# an input port's net, made if the RTL left the port unconnected
proc input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# an output port on a net of its own, taken from the tie cell that drives the RTL's constant
proc output_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[$old getName] eq $name} {
      $old rename ${name}_tied
    }
    set loads 0
    set tie NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# stitch: scan_in[i], the flops, a lockup latch, scan_out[i]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create \
  clk_link [[$block findBTerm clk_link] getNet] \
  clk_ring [[$block findBTerm clk_ring] getNet]]
set lockup_master [$database findMaster $lockup_cell]
set core [$block getCoreArea]
set channel [open $report_dir/4_2_scan_chains.txt w]
dict for {chain flops} $chains {
  set root [expr {$chain == $ring_chain ? "clk_ring" : "clk_link"}]
  set previous [input_net scan_in\[$chain\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
  }
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [dict get $clock_nets $root]
  set out_bterm [$block findBTerm scan_out\[$chain\]]
  [$lockup findITerm Q] connect [output_net scan_out\[$chain\]]
  set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
  set x [expr {[$core xMax] - [$lockup_master getWidth]}]
  $lockup setLocation $x [expr {max([$core yMin], [$pin_box yMin] - [$lockup_master getHeight])}]
  $lockup setPlacementStatus PLACED
  puts $channel [format "chain %2d %-8s %5d flops, first %s, last %s" $chain $root [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $channel "synchronizer second stages moved behind their first: $moved"
close $channel
puts [exec cat $report_dir/4_2_scan_chains.txt]

global_connect
estimate_parasitics -placement
report_stage 4_2_scan
save_stage 4_2_scan
