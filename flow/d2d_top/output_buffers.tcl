# A buffer beside each partition output whose top net runs far from the partition's pin, sourced by
# route.tcl ahead of its repair.
#
# Run T17: the return of P0's scan_out[5] ran 134 um (manhattan) from P0's east pin to its first
# repeater, wire7008, driven by the partition's output alone. The route stage's repair read 236.9 ps
# at wire7008/A at SS on global-route parasitics (23.9 fF of wire, 166.1 ps at the pin from the view's
# table), under its 25% margin of the 320 ps limit (240 ps); sign-off's extraction read 28.3 fF of
# wire, 199.2 ps at the pin and 305.6 ps at wire7008/A, over the 95% band (304 ps). The estimate reads
# such a net about 29% low, more than any margin that the repair can take for every net; a partition
# output drives its first wire through the partition's own last cell and wire (in the view, 137 ps
# of output transition into 23 fF for scan_out), so a long top net behind it is given a buffer of
# the top's own beside the pin, which the repair then sizes and buffers further.
set output_buffer_reach 50.0  ;# um from the pin to the farthest load: 10.5 fF of top wire at T17's 0.21 fF/um, 65 ps out of scan_out's table
set output_buffer_cell BUFx4_ASAP7_75t_L  ;# drives T17's 28.3 fF net well under the band; repair may resize it
set output_buffer_gap 0.54  ;# um outside the partition's edge, two sites, so that the legaliser keeps it beside the pin

proc buffer_partition_outputs {} {
  set block [ord::get_db_block]
  set chan_master [[ord::get_db] findMaster d2d_chan]
  set buffer_master [[ord::get_db] findMaster $::output_buffer_cell]
  set reach [ord::microns_to_dbu $::output_buffer_reach]
  set gap [ord::microns_to_dbu $::output_buffer_gap]
  set buffered {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $chan_master} {
      continue
    }
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      if {!$found} {
        utl::error FLW 41 "partition pin [$inst getName]/[[$pin getMTerm] getName] has no shape"
      }
      set loads {}
      set farthest 0
      foreach other [$net getITerms] {
        if {$other eq $pin} {
          continue
        }
        lassign [$other getAvgXY] found load_x load_y
        lappend loads $other
        set farthest [expr {max($farthest, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
      }
      foreach port [$net getBTerms] {
        set port_box [$port getBBox]
        set load_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set load_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        lappend loads $port
        set farthest [expr {max($farthest, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
      }
      if {$farthest <= $reach || ![llength $loads]} {
        continue
      }
      set name outbuf_[string map {\\ {} / _ \[ _ \] _ . _} [$inst getName]_[[$pin getMTerm] getName]]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      foreach load $loads {
        $load disconnect
        $load connect $out_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      # outside the partition's edge nearest to the pin, level with it
      set width [$buffer_master getWidth]
      set height [$buffer_master getHeight]
      set edges [list \
        [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap - $height}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance buffer_x buffer_y
      $buffer setLocation [expr {round($buffer_x)}] [expr {round($buffer_y)}]
      $buffer setPlacementStatus PLACED
      lappend buffered [format "%s/%s: %s, farthest load %.1f um" [$inst getName] [[$pin getMTerm] getName] \
        $name [ord::dbu_to_microns $farthest]]
    }
  }
  utl::info FLW 42 "[llength $buffered] partition outputs buffered beside their pins"
  puts [join $buffered \n]
  return $buffered
}
