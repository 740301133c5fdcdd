# Revision B's last setup misses on the routed layout, mended without routing: a cell on a failing
# path becomes its SLVT twin, which has the same width, pins and obstructions in the kit's LEFs, so
# every wire stays as it is (closing notes of the sign-off tool: a swap between flavours on a routed
# database needs no new routing, only a new GDS). The routed ECO on R7 left the path from
# u_rx_check/payload_q[252] through the patch's accept_hold into u_tx_build/ready_q short of setup
# (54.4 ps in sign-off after a new global route, 25.7 ps on the ECO's own estimate with revision A's
# guides); an incremental route for new buffers stops with DRT-1231 on this design (doc/eco.rst).
set ::MODE func
source [file dirname [info script]]/../flow/d2d_chan/common.tcl
source [file dirname [info script]]/../flow/d2d_chan/backend_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_NAME)
set corners {SS FF}
load_routed_stage $input $corners
set spef $build_dir/$input.spef
if {![file exists $spef]} {
  error "no $spef: eco/rev_b_extract.tcl writes it"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

set setup_margin 15.0  ;# ps; R7's sign-off read setup 0.0 to 2 ps off this session's extraction
set hold_margin 5.0    ;# ps; as the partition's fix stage: sign-off read hold 1.0 ps worse
set swap_rounds 40
set block [ord::get_db_block]
set database [ord::get_db]

source [file dirname [info script]]/../flow/d2d_chan/vt_swap.tcl

set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
lassign [swap_to_slvt $setup_margin $hold_floor $swap_rounds] setup_before hold_before setup_after hold_after swapped refused
puts [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# the wires and the router's patches are untouched: the database is written as it was read, with
# the new masters
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  TAPCELL_ASAP7_75t_L} $build_dir/$output.v

set channel [open $report_dir/${output}_vt.rpt w]
puts $channel "input $input, SPEF $spef, corners $corners"
puts $channel [format "setup at SS: %.1f ps before, %.1f ps after (margin %.1f ps)" $setup_before $setup_after $setup_margin]
puts $channel [format "hold at FF: %.1f ps before, %.1f ps after (floor %.1f ps)" $hold_before $hold_after $hold_floor]
puts $channel "cells swapped to SLVT [dict size $swapped]"
dict for {name masters} $swapped {
  puts $channel "  $name [join $masters { -> }]"
}
puts $channel "cells left as they were [dict size $refused]"
dict for {name reason} $refused {
  puts $channel "  $name: $reason"
}
close $channel
puts [exec cat $report_dir/${output}_vt.rpt]
if {$setup_after < 0} {
  error [format "setup still misses by %.1f ps after the swaps" [expr {-$setup_after}]]
}
