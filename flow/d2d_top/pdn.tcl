source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/io.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set chan_master [[ord::get_db] findMaster d2d_chan]
set band_low 1e9
set band_high 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $chan_master} continue
  set box [$inst getBBox]
  set band_low [expr {min($band_low, [ord::dbu_to_microns [$box yMin]])}]
  set band_high [expr {max($band_high, [ord::dbu_to_microns [$box yMax]])}]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# closing notes, power: vias from m6 up on a 78 nm cut pitch (V6 and V7 spacing), m8 to m9 on 114 nm
set cut_pitch_m6_m8 0.078
set cut_pitch_m8_m9 0.114
# the partitions' row halo (floorplan.tcl), kept by the grid too
set halo 2.0

# rails, and the stock m5 straps that join them. The m9 straps are the block's VDD and VSS pins, so
# that the chip's grid joins the block on them and the chip's LVS names them (Edisto-D2D
# specification, section Power); the feed points below stay where the chip grid's landings are
set supply_pin_layers {M9}
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# m6 pairs, stock width and spacing
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
# across the partitions' band, for the west region, the channels and the east margin
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 \
  -offset [expr {$band_low - $core_low + 2.7}] -number_of_straps [expr {int(($band_high - $band_low) / 5.4)}]
# one in the middle of the north strip's rows, for the phy port buffers
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 \
  -offset [expr {($band_high + $halo + $core_high - $m6_width - $m6_spacing) / 2 - $core_low}] -number_of_straps 1
# two in the south strip, over the fabric port buffers and under the partitions' halo, clear of the clock spine between them
set spine_clearance 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 \
  -offset [expr {$spine_clearance + $m6_width / 2}] -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 \
  -offset [expr {$band_low - $halo - $spine_clearance - $m6_pair + $m6_width / 2 - $core_low}] -number_of_straps 1

# The grid carries each partition's own run's power (64.47 mW, run R7's sign-off) from the landings
# to the partitions' m6 pins. Runs T4 to T8 sized it for the planning estimate of 19.5 mW
# (Edisto-D2D specification, section Power), and sign-off
# had timed the partitions at 0 W, since their [[macro]] entry gave no GDS; with their power counted,
# run T8's grid dropped 4.59% on VDD and 4.88% on VSS at P0's centre against 2%. The flow's own
# analysis (ir.tcl, 4.30% and 4.68% there) of variants of run T8's grid at that power: m7 at half
# the pitch 3.69%; m8 at its widest (2.0 um, the PDN's limit) every 5.4 um with m7 at 5.4 um 2.45%;
# m7 every 3.6 um and m9 4.0 um wide 1.80%; m7 every 2.7 um and m9 5.0 um wide 1.50% and 1.46%;
# the same with m7 every 2.7 um over the partitions alone 1.43% and 1.35%; with m9 at the deck's
# 2.0 um in two sets of pairs 1.62% and 1.55%.

# m7 over everything every 10.8 um; over the partitions the macro grid below adds pairs every 2.7
# um, which meet their m6 supply pins. Run T10 had m7 every 2.7 um over the south strip too, and
# the clock spine under it came 7 ps slower for each 172 um trunk segment than in run T9, with m7
# every 10.8 um (flow/d2d_top/clock_stages.tcl)
set m7_width 0.544
set m7_spacing 1.0
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0

# m8 pairs at the PDN's widest, every 5.4 um
set m8_width 2.0
set m8_spacing 0.7
set m8_pitch 5.4
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0

# m9 pairs under each column of the chip grid's landings, every 25 um (signoff/d2d_top.toml, [power]
# sources); the landings of the two rails lie 8 um apart, which width and spacing add up to. The
# deck's M9.W.5 allows at most 2.0 um (run T10's sign-off: 77 markers on 5.0 um straps), so a
# second set of pairs runs midway between the landing columns
set landing_pitch 25.0
set m9_width 2.0
set m9_spacing 6.0
set m9_offset [expr {$landing_pitch - ($m9_spacing + $m9_width) / 2 - [ord::dbu_to_microns [$core xMin]]}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $landing_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $landing_pitch \
  -offset [expr {$m9_offset + $landing_pitch / 2}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# m7 pairs every 2.7 um over each partition, 0.544 um wide (the widest of the kit's width table) and
# 0.5 um apart (the PDN's minimum pitch is 3.09 um at 1.0 um). The grid goes over the partition's
# edge; with a halo on the north side the top grid's m7 stops short of the 2 um strip above the
# partitions, and the PDN cannot repair that channel (PDN-0179)
set partition_m7_pitch 2.7
set partition_m7_spacing 0.5
define_pdn_grid -name partition -macro -cells d2d_chan -voltage_domains CORE -halo [list $halo $halo $halo 0] \
  -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $partition_m7_spacing -pitch $partition_m7_pitch -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch $cut_pitch_m6_m8

pdngen

# every feed point that sign-off reads must lie on a strap of its net; psm reads them too
set toml [open $::env(TOP_SIGNOFF)]
set text [read $toml]
close $toml
# typical corner, sign-off's power corner
set supply_volts 0.70
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> points]} {
    utl::error FLW 4 "$::env(TOP_SIGNOFF) states no feed points for $net"
  }
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend boxes $box }
    }
  }
  set vsrc [open $top_dir/$net.vsrc w]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $points] {
    set found 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $layer
          && [ord::microns_to_dbu $x] >= [$box xMin] && [ord::microns_to_dbu $x] <= [$box xMax]
          && [ord::microns_to_dbu $y] >= [$box yMin] && [ord::microns_to_dbu $y] <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 5 "feed point $layer $x $y of $net lies on none of its straps"
    }
    puts $vsrc "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply_volts : 0.0}]"
    incr count
  }
  close $vsrc
  utl::info FLW 6 "$net: $count feed points on its straps"
}

# phy and fabric pin columns that an m5 strap of the strips covers: the router steps those nets aside
set covered 0
set columns 0
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { lappend strap_boxes $box }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^(phy|fab)_} [$bterm getName]]} continue
  incr columns
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach box $strap_boxes {
    if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && ([$box yMax] > $band_high || [$box yMin] < $band_low)} {
      incr covered
      break
    }
  }
}
set report [open $top_dir/reports/pdn.txt w]
puts $report "phy and fabric pin columns under an m5 strap of the north or south strip: $covered of $columns"
close $report

write_stage pdn
