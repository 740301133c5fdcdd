source [file dirname [info script]]/common.tcl
load_stage 2_2_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tracks_apart 2  ;# one free track between neighbouring pins

# the centre of a pin lies half its length inside the die, as wanted
suppress_message PPL 70

# the bits of a port in index order, found in the database
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# a pin on the nearest free track to the wanted coordinate along the edge
proc place_on_edge {name edge layer_name wanted} {
  global block die used_tracks tracks_apart
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set target [dbu $wanted]
  set best {}
  foreach position $positions {
    if {[dict exists $used_tracks $edge $position]} {
      continue
    }
    if {$best eq {} || abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  set index [lsearch -exact -integer $positions $best]
  for {set offset [expr {1 - $tracks_apart}]} {$offset < $tracks_apart} {incr offset} {
    dict set used_tracks $edge [lindex $positions [expr {$index + $offset}]] 1
  }
  set along [microns $best]
  switch $edge {
    north {set location [list $along [microns [$die yMax]]]}
    south {set location [list $along [microns [$die yMin]]]}
    west {set location [list [microns [$die xMin]] $along]}
    east {set location [list [microns [$die xMax]] $along]}
  }
  place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
}

# pins spread evenly over a span of an edge, in list order
proc spread_on_edge {names edge layer start end} {
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  set position [expr {$start + $pitch / 2}]
  foreach name $names {
    place_on_edge $name $edge $layer $position
    set position [expr {$position + $pitch}]
  }
}

set used_tracks {}
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set centre [expr {($core_west + $core_east) / 2}]

# north: bond lanes on M5 in bond order, each bond's transmit pair then its receive pair
set bond_pins {}
foreach tx [port_bits phy_tx_lane] rx [port_bits phy_rx_lane] {
  lappend bond_pins $tx $rx
}
set north_order {}
foreach {tx_even rx_even tx_odd rx_odd} $bond_pins {
  lappend north_order $tx_even $tx_odd $rx_even $rx_odd
}
spread_on_edge $north_order north M5 $core_west $core_east

# south: clk_link at the centre, the static and slow inputs beside it, transmit fabric west, receive fabric east
set clock_gap 2.0  ;# keeps fabric pins off the clock pin's neighbouring tracks
place_on_edge clk_link south M5 $centre
set beside_clock {clk_ring rst_n scan_en test_mode}
set control_pitch 0.5
set position [expr {$centre - $clock_gap}]
foreach name [lrange $beside_clock 0 1] {
  place_on_edge $name south M5 $position
  set position [expr {$position - $control_pitch}]
}
set west_control $position
set position [expr {$centre + $clock_gap}]
foreach name [lrange $beside_clock 2 3] {
  place_on_edge $name south M5 $position
  set position [expr {$position + $control_pitch}]
}
set east_control $position
set transmit [concat [port_bits fab_tx_data] fab_tx_valid fab_tx_ready]
set receive [concat [port_bits fab_rx_data] fab_rx_valid fab_rx_ready]
spread_on_edge $transmit south M5 $core_west [expr {$west_control - $clock_gap}]
spread_on_edge $receive south M5 [expr {$east_control + $clock_gap}] $core_east

# west and east: link scan chains over the height, chain 0 north; the ring and chain 16 in the flit band
set chain_count 16  ;# Edisto-D2D specification, section Clock trees and scan: 16 clk_link chains
set chain_height [expr {($core_north - $core_south) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set y [expr {$core_north - ($chain + 0.5) * $chain_height}]
  place_on_edge scan_in\[$chain\] west M4 $y
  place_on_edge scan_out\[$chain\] east M4 $y
}
set flit_top [macro_row_bottom]
spread_on_edge [concat ring_in_vld [port_bits ring_in_dat] scan_in\[16\]] west M4 $flit_top $core_south
spread_on_edge [concat ring_out_vld [port_bits ring_out_dat] scan_out\[16\]] east M4 $flit_top $core_south

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

report_stage 2_3_pins
save_stage 2_3_pins
