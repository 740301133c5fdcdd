set database $::env(DATABASE)
set project_root [file normalize [file dirname [info script]]/..]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set misses {}
set checked {}

proc miss {check text} {
  lappend ::misses "$check: $text"
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_physical_only {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}

# utilization: the 50% target counts macros; each band stays below the 65% that cost a run
# 130 ps in legalization (design review DR-9); the ECO region beside d2d_retry stays at 60%
set core_utilization_limit 55.0  ;# 50% at synthesis, with room for the scan lockups and port buffers
set band_limit 65.0
set eco_limit 60.0
set eco_floor 10.0  ;# a region that the legalizer emptied (0% in one run) holds no logic to patch
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [area $inst]}]
  } elseif {![is_physical_only $inst]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend checked [format "utilization %.1f%% (limit %.0f%%)" $utilization $core_utilization_limit]
if {$utilization > $core_utilization_limit} {
  miss utilization [format "%.1f%% over %.0f%%" $utilization $core_utilization_limit]
}

# bands from the macro row: north of it, the row itself, south of it
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach macro $macros {
  set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
  set row_top [expr {max($row_top, [[$macro getBBox] yMax])}]
}
proc density {x1 y1 x2 y2} {
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    if {[is_macro $inst]} {
      set free [expr {$free - double($dx) * $dy}]
    } elseif {![is_physical_only $inst]} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {100.0 * $used / $free}]
}
foreach {band y1 y2} [list lane $row_top [$core yMax] macro $row_bottom $row_top flit [$core yMin] $row_bottom] {
  set percent [density [$core xMin] $y1 [$core xMax] $y2]
  lappend checked [format "%s band %.1f%% (limit %.0f%%)" $band $percent $band_limit]
  if {$percent > $band_limit} {
    miss utilization [format "%s band %.1f%% over %.0f%%" $band $percent $band_limit]
  }
}

# keep-outs: the ECO region, and the macros' halos free of cells
set region [odb::dbStringProperty_find $block eco_region]
if {$region eq "NULL"} {
  miss keep-outs "no ECO region recorded"
} else {
  lassign [$region getValue] x1 y1 x2 y2
  set percent [density [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
  set inside 0
  set retry_cells 0
  foreach inst [$block getInsts] {
    if {[string match u_retry/* [$inst getName]]} {
      incr retry_cells
      set box [$inst getBBox]
      if {[$box xMin] >= $x1 * $micron && [$box xMax] <= $x2 * $micron && [$box yMin] >= $y1 * $micron && [$box yMax] <= $y2 * $micron} {
        incr inside
      }
    }
  }
  lappend checked [format "ECO region %.1f%% (limit %.0f%%), %d of %d d2d_retry cells inside" $percent $eco_limit $inside $retry_cells]
  if {$percent > $eco_limit} {
    miss keep-outs [format "ECO region at %.1f%%, over %.0f%%" $percent $eco_limit]
  }
  if {$percent < $eco_floor} {
    miss keep-outs [format "ECO region at %.1f%%, under %.0f%%: its cells were pushed out" $percent $eco_floor]
  }
}
# the halos: no row reaches into them, and once cells are legalized no cell either
set halo [expr {round(0.54 * $micron)}]  ;# the flow's halo north and south, twice that west and east
set legal 1
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![is_macro $inst] && ([[$inst getBBox] yMin] - [$core yMin]) % $site_height} {
    set legal 0
    break
  }
}
lappend checked "cells legalized: [expr {$legal ? "yes" : "no, halos checked on the rows only"}]"
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - 2 * $halo}]
  set x2 [expr {[$box xMax] + 2 * $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} {
      miss keep-outs "row [$row getName] reaches into the halo of [$macro getName]"
    }
  }
  if {!$legal} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical_only $inst]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      miss keep-outs "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}

# macros: one row between the bands, R0 so that the pins face west, each with a channel of its own
# each macro's channel holds its write and read registers (Edisto-D2D specification, section Floorplan)
set channel_minimum 10.0  ;# um, room for them
set keyed {}
foreach macro $macros {
  lappend keyed [list [[$macro getBBox] xMin] $macro]
}
set west_limit [$core xMin]
foreach entry [lsort -integer -index 0 $keyed] {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  if {[$macro getOrient] ne "R0"} {
    miss macros "[$macro getName] is [$macro getOrient], its pins do not face west"
  }
  if {[$box yMin] != $row_bottom} {
    miss macros "[$macro getName] is out of the macro row"
  }
  set channel [microns [expr {[$box xMin] - $west_limit}]]
  lappend checked [format "%s channel %.1f um" [$macro getName] $channel]
  if {$channel < $channel_minimum} {
    miss macros [format "%s has a %.1f um channel, under %.0f um" [$macro getName] $channel $channel_minimum]
  }
  set west_limit [$box xMax]
}
if {[llength $macros] != 4} {
  miss macros "[llength $macros] macros, not 4"
}

# pins: edge and layer by port (Edisto-D2D interface, section Ports of d2d_chan; partition floorplan,
# section Pins), bonds west to east in order
set pin_sides {
  {^phy_}                                        north M5
  {^(fab_|clk_link$|clk_ring$|rst_n$|scan_en$|test_mode$)} south M5
  {^(ring_in_|scan_in)}                          west M4
  {^(ring_out_|scan_out)}                        east M4
}
set bonds {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    miss pins "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -exact -- 1 \
    [expr {[$box yMax] == [$die yMax]}] {set side north} \
    [expr {[$box yMin] == [$die yMin]}] {set side south} \
    [expr {[$box xMin] == [$die xMin]}] {set side west} \
    [expr {[$box xMax] == [$die xMax]}] {set side east} \
    default {set side inside}
  set found 0
  foreach {pattern wanted_side wanted_layer} $pin_sides {
    if {[regexp $pattern $name]} {
      set found 1
      if {$side ne $wanted_side || $layer ne $wanted_layer} {
        miss pins "$name on the $side edge in $layer, not $wanted_side in $wanted_layer"
      }
    }
  }
  if {!$found} {
    miss pins "$name has no side in the floorplan"
  }
  if {[regexp {^phy_(tx|rx)_lane\[(\d+)\]$} $name -> direction bit]} {
    lappend bonds [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$bit / 2}] $name]
  }
}
set last_bond -1
foreach entry [lsort -integer -index 0 $bonds] {
  lassign $entry x bond name
  if {$bond < $last_bond} {
    miss pins "$name (bond $bond) lies east of bond $last_bond"
  }
  set last_bond $bond
}
set clock_offset_limit 5.0  ;# um from the south edge's centre
set clock_box [lindex [[lindex [[$block findBTerm clk_link] getBPins] 0] getBoxes] 0]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
lappend checked [format "clk_link %.2f um from the centre" $clock_offset]
if {$clock_offset > $clock_offset_limit} {
  miss pins [format "clk_link %.2f um from the south edge's centre" $clock_offset]
}

# scan chains: traced from each scan_in through SI pins to a lockup latch and scan_out
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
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

# registers of another clock that reach a flop's D through a few gates: a synchronizer's first stage
proc foreign_sources {flop} {
  set own [clock_root $flop]
  set found {}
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
          lappend found [$driver getName]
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
  return $found
}

# the next flop or lockup latch on a chain net, through the buffer trees that repair added
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 200 && [llength $frontier]} {incr depth} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return $inst
      }
      if {$pin eq "A" && [string match BUF* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# the flops that a flop's output reaches through a few gates, scan pins and lockup latches aside;
# a synchronizer's first stage reaches its second stage and nothing else
proc functional_flops {flop} {
  set found {}
  set frontier [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $depth > 2} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict set found port 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $inst eq $flop || $pin eq "SI" || [string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

# 16 clk_link chains and 1 clk_ring chain (Edisto-D2D specification, section Clock trees and scan)
set chain_count 17
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted_clock [expr {$chain == 16 ? "clk_ring" : "clk_link"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last NULL
  while {1} {
    set next [next_on_chain $net]
    if {$next eq "NULL"} {
      miss chains "chain $chain stops at net [$net getName] after $length flops"
      break
    }
    if {[string match DLL* [[$next getMaster] getName]]} {
      set reaches 0
      set out_net [[$next findITerm Q] getNet]
      for {set depth 0} {$depth < 4 && $out_net ne "NULL"} {incr depth} {
        foreach bterm [$out_net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reaches 1
          }
        }
        set buffer NULL
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        set out_net [expr {$buffer eq "NULL" ? "NULL" : [[$buffer findITerm Y] getNet]}]
      }
      if {!$reaches} {
        miss chains "chain $chain's lockup latch [$next getName] does not drive scan_out\[$chain\]"
      }
      if {[clock_root $next] ne $wanted_clock} {
        miss chains "chain $chain's lockup latch is not clocked by $wanted_clock"
      }
      break
    }
    if {[dict exists $stitched [$next getName]]} {
      miss chains "chain $chain meets [$next getName] a second time"
      break
    }
    dict set stitched [$next getName] $chain
    if {[clock_root $next] ne $wanted_clock} {
      miss chains "chain $chain holds [$next getName], clocked by '[clock_root $next]'"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "NULL"} {
    set sources [foreign_sources $last]
    if {[llength $sources] && [llength [functional_flops $last]] == 1} {
      miss chains "chain $chain ends on [$last getName], a synchronizer's first stage (from [lindex $sources 0])"
    }
  }
  lappend checked "chain $chain: $length flops"
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $stitched [$inst getName]]} {
    miss chains "[$inst getName] is in no chain"
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net ne $scan_enable} {
    miss chains "[$inst getName]/SE does not reach scan_en"
  }
}

# routing layers: the partition routes M1-M6 (specification targets), its supply pins on M6
set top_layer M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach script [glob $project_root/flow/d2d_chan/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    set highest [lindex [split $range -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
      miss layers "[file tail $script] routes signals up to $highest"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        miss layers "pin [$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        miss layers "supply pin [$bterm getName] on [$layer getName], not $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss layers "supply net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

foreach line $checked {
  puts "checked: $line"
}
set by_check {}
foreach line $misses {
  dict lappend by_check [lindex [split $line :] 0] $line
}
dict for {check lines} $by_check {
  foreach line [lrange $lines 0 4] {
    puts "MISS $line"
  }
  if {[llength $lines] > 5} {
    puts "MISS $check: [expr {[llength $lines] - 5}] more"
  }
}
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] misses in $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
