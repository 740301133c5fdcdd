# Cells on failing setup paths of a routed layout swapped for their SLVT twins, which have the same
# width, pins and obstructions in the kit's LEFs, so every wire stays as it is (closing notes of the
# sign-off tool: a swap between flavours on a routed database needs no new routing, only a new GDS).
# Sourced by the partition's fix stage (fix.tcl) and by revision B's ECO (eco/rev_b_vt.tcl), with the
# routed stage and its extraction loaded; ::block and ::database must be set.

# pins and metal or via obstructions of a master, as layer and box lists
proc shapes {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the implant layers (LVTN, SLVTN and so on) are what differs between flavours
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend found [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}

# the SLVT twin of an LVT master, or NULL where none has the same footprint
proc slvt_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return NULL
  }
  set twin [$::database findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [shapes $twin] ne [shapes $master]} {
    return NULL
  }
  return $twin
}

# the combinational cells of each path group's worst setup path under the margin, clock tree and
# registers left out
proc worst_path_cells {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
    if {[get_property $path_end slack] >= $margin} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      lappend cells $inst
    }
  }
  return $cells
}


# Swaps until setup reaches setup_margin or a round makes no progress; a swap that takes hold under
# hold_floor goes back. Returns {setup_before hold_before setup_after hold_after swapped refused}.
proc swap_to_slvt {setup_margin hold_floor rounds} {
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  set swapped {}
  set refused {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set setup [sta::worst_slack -max]
    if {$setup >= $setup_margin} {
      break
    }
    set progress 0
    foreach inst [worst_path_cells $setup_margin] {
      if {[dict exists $swapped [$inst getName]] || [dict exists $refused [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set twin [slvt_twin $master]
      if {$twin eq "NULL"} {
        dict set refused [$inst getName] "no twin"
        continue
      }
      $inst swapMaster $twin
      set hold [sta::worst_slack -min]
      if {$hold < $hold_floor} {
        $inst swapMaster $master
        dict set refused [$inst getName] [format "hold %.1f ps" $hold]
        continue
      }
      dict set swapped [$inst getName] [list [$master getName] [$twin getName]]
      incr progress
    }
    puts [format "SLVT round %d: setup %.1f ps, %d swaps in all" $round [sta::worst_slack -max] [dict size $swapped]]
    if {!$progress} {
      break
    }
  }
  return [list $setup_before $hold_before [sta::worst_slack -max] [sta::worst_slack -min] $swapped $refused]
}
