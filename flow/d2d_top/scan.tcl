source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/placed.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set chan_master [$database findMaster d2d_chan]
set group [$block findGroup top_logic]
set west_box [lindex [[$group getRegion] getBoundaries] 0]
# Edisto-D2D specification, section Clock trees and scan: the top's own flops in their own chains, scan_in and scan_out 17 and 18
set top_chains {17 18}
# transparent while its clock is low, so the flop after it gains half a cycle of hold
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
# rows of the snake that orders each chain, about two flop heights
set band_height [ord::microns_to_dbu 0.54]

# the clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# cells that a net reaches through at most depth combinational cells, flops excluded from the walk
proc fanout_flops {net depth} {
  set found {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net level
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $level > $depth || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [list [$output getNet] [expr {$level + 1}]] }
      }
    }
  }
  return $found
}

# a flop whose D comes from a register of another clock within three cells: a synchronizer's first stage
proc foreign_driven {flop} {
  set own [clock_root $flop]
  set frontier [list [list [[$flop findITerm D] getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $depth > 3} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        if {[clock_root $driver] ne $own} { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend frontier [list [$input getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# south to north in bands, each band west to east and back, so that neighbours in a chain sit together
proc snake {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set band [expr {$y / $::band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# flops grouped by the net on their clock pin (each clock gate's output, or the clock itself), groups
# from south to north by their mean height, each group in a snake: neighbours in a chain then share a
# branch of the tree. Run T4's first chains, in one snake over all flops, crossed from gated to free
# branches at almost every step, and hold repair put 5,307 buffers on them at 48 ps of skew
proc by_clock_net {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach flop $members { incr sum [lindex [centre $flop] 1] }
    lappend keyed [list [expr {$sum / [llength $members]}] $net]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[snake [dict get $groups [lindex $entry 1]]]
  }
  return $ordered
}

# scan flops by clock port
set domain_flops [dict create clk_link {} clk_ring {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root $inst]
    if {$root ni {clk_link clk_ring}} {
      utl::error FLW 30 "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domain_flops $root $inst
  }
}

# chain 17 takes the first half of the clk_ring flops; chain 18 the clk_link flops, a lockup latch on
# clk_link, then the second half, so that one chain crosses from clk_link to clk_ring once
set ring_flops [by_clock_net [dict get $domain_flops clk_ring]]
set half [expr {[llength $ring_flops] / 2}]
set link_flops [by_clock_net [dict get $domain_flops clk_link]]
set chains [dict create 17 [lrange $ring_flops 0 [expr {$half - 1}]] \
  18 [concat $link_flops [expr {[llength $link_flops] ? "lockup" : ""}] [lrange $ring_flops $half end]]]

# each synchronizer's second stage follows its first, so that no chain ends on a first stage and the
# first stage feeds only its second (crossings)
set moved 0
foreach first [concat {*}[dict values $domain_flops]] {
  if {![foreign_driven $first]} continue
  set seconds [lmap flop [fanout_flops [[$first findITerm QN] getNet] 3] {
    expr {[string match SDFH* [[$flop getMaster] getName]] && [clock_root $flop] eq [clock_root $first] ? $flop : [continue]}
  }]
  if {[llength $seconds] != 1} continue
  set second [lindex $seconds 0]
  dict for {chain flops} $chains {
    set index [lsearch -exact $flops $second]
    if {$index >= 0} { dict set chains $chain [lreplace $flops $index $index] }
  }
  dict for {chain flops} $chains {
    set index [lsearch -exact $flops $first]
    if {$index >= 0} { dict set chains $chain [linsert $flops [expr {$index + 1}] $second] }
  }
  incr moved
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set x [expr {max([$::west_box xMin], min([$::west_box xMax] - [$master getWidth], $x))}]
  set y [expr {max([$::west_box yMin], min([$::west_box yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $::group addInst $inst
}

# a port's name without brackets, for the cells and nets made beside it: SPEF reads a bracket in an
# instance's name as a bus index, and sign-off found the nets at scan_in[17]_buffer unannotated
proc plain {name} {
  return [string map {[ _ ] {}} $name]
}

proc pin_box {name} {
  return [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# a scan input: its port, a BUFx2 beside the pin (a buffer at each switching port, as place.tcl gives
# the others), and the buffer's output net, which the chain starts from
proc scan_input {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [plain $name]_port]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] [plain $name]_buffer]
  set output [odb::dbNet_create $block [plain $name]_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [pin_box $name]
  place_near $buffer [$box xMin] [$box yMin]
  return $output
}

# a scan output: the RTL's constant is taken off the port (with its tie cell once it drives nothing),
# and a BUFx2 beside the pin drives it from the chain's last net
proc scan_output {name last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set tie NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      if {$tie ne "NULL"} { odb::dbInst_destroy $tie }
    }
  }
  set net [odb::dbNet_create $block [plain $name]_port]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] [plain $name]_buffer]
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $net
  set box [pin_box $name]
  place_near $buffer [$box xMin] [$box yMin]
}

# the scan enable as the partitions see it, behind its port buffer
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $chan_master} {
    set scan_enable [[$inst findITerm scan_en] getNet]
    break
  }
}
set clock_nets [dict create clk_link [[$block findBTerm clk_link] getNet] clk_ring [[$block findBTerm clk_ring] getNet]]

# stitch: scan_in[i], the flops (and the lockup latch), scan_out[i]
set report [open $top_dir/reports/scan.txt w]
dict for {chain flops} $chains {
  set previous [scan_input scan_in\[$chain\]]
  set count 0
  foreach flop $flops {
    if {$flop eq "lockup"} {
      set lockup [odb::dbInst_create $block [$database findMaster $lockup_cell] scan_lockup_$chain]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [dict get $clock_nets clk_link]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_out]
      [$lockup findITerm Q] connect $previous
      lassign [centre [lindex $link_flops end]] x y
      place_near $lockup $x $y
      continue
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    incr count
  }
  scan_output scan_out\[$chain\] $previous
  set roots [lsort -unique [lmap flop $flops {expr {$flop eq "lockup" ? "lockup" : [clock_root $flop]}}]]
  puts $report [format "chain %d: %d flops (%s), first %s, last %s" $chain $count [join $roots ", "] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report "clk_link flops [llength $link_flops], clk_ring flops [llength $ring_flops]"
puts $report "synchronizer second stages moved behind their first: $moved"
close $report
puts [exec cat $top_dir/reports/scan.txt]

detailed_placement
check_placement -verbose
global_connect
write_stage scan
