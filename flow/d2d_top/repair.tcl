source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
# as cts.tcl: run T3's extraction of the clk_link spine
set clock_wire_resistance 0.0131
set clock_wire_capacitance 0.101
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement

set block [ord::get_db_block]
source $::env(TOP_FLOW)/legalize.tcl

# the clock trees stay as cts.tcl built them; repair works on data nets at the slow and fast corners
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend held $net }
}

foreach net $held { $net setDoNotTouch 1 }

# locked limits: 8 ps of hold uncertainty is in the SDC; 10 ps more for routing, which the placement
# estimate leaves out (closing notes: a margin left nothing at sign-off on other kits at 30 ps)
set hold_margin 10.0
# setup margin for the same reason, kept small since the top's paths are short
set setup_margin 5.0
# percent below Liberty's 320 ps: run T3's routed long wires came out up to 3.2% over at FF
set slew_margin 15
# repair_design leaves nets under case analysis alone, and scan_en reaches every scan flop's SE (run
# T4's first route: 37 ns of slew on one unbuffered net), so case analysis is lifted for it and held
# again, as the SDC holds it in func, for timing repair
unset_case_analysis [get_ports {scan_en test_mode}]
# Run T16's sign-off read 312.5 ps of slew at FF (97.7% of the limit) on wire7067/A, a BUFx24 at the
# far end of one of the error log's scan enable nets, whose driver (another BUFx24) switched in 26 ps:
# 92 pins, 90 of them SE pins, on a wire of 6.7 kohm in all in sign-off's extraction, so the slope is
# the wire's and no driver size mends it. The flow alone (not the SDC that sign-off reads) limits
# a net's fanout, so that repair splits such nets into shorter ones
set max_fanout 24
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
# the register ring's hops into the partitions lose more hold to routing than the margin allows:
# in run T5 the ring node's outputs into P0's ring_in_dat met hold here and missed by up to 14.4 ps
# at FF after extraction. The flow alone (not the SDC that sign-off reads) gives those pins a
# minimum delay, so that repair leaves them that much more hold; the ring runs at 10 ns, so the
# added delay costs no setup
set ring_hold_extra 30.0
set_min_delay $ring_hold_extra -to [get_pins -hierarchical {gen_chan*/ring_in_vld gen_chan*/ring_in_dat*}]
# the PHY outputs count their hold from the top's clk_link registers, which the tree balances to the
# partitions' registers at SS; at FF the near partitions' taps arrive up to 94 ps before the far
# one's (run T7), and 268 phy_tx_lane outputs missed hold by up to 10.4 ps after extraction while
# passing here. For repair alone their minimum output delay goes 25 ps below the SDC's 0, so that
# the same hold check asks that much more (a set_min_delay to a port replaces the check instead,
# and left repair's work as it was)
set phy_hold_extra 25.0
set_output_delay {*}[at_mean_arrival clk_link] -min [expr {-$phy_hold_extra}] [get_ports phy_tx_lane*]
# With every partition's clock pin now reached as late as the far one's (the distribution of
# cts.tcl), the PHY and fabric inputs of all six partitions, not of the far ones alone, lose hold at
# FF against the registers' mean (run T9's clock tree: 3,396 endpoints, -19.5 ps at worst on
# placement estimates). The resizer's default cap of 20% of the design's instances stopped run T9's
# first repair at 5,454 buffers with 33.6 ps still missing (RSZ-0060), and 45% stopped run T10's at
# 12,262 with 6.3 ps missing (T9 had needed 8,103); the cap is raised so that hold is repaired
# where it is lost, on the top's nets into the partitions
set hold_buffer_percent 70
# Hold buffers on the fabric's control inputs took setup past zero after extraction, where this
# session's estimate left it positive: in run T10's sign-off fab_tx_valid[0] into P0 missed setup
# at SS by 10.7 ps through two hold buffers, while its hold at FF kept 22.6 ps. Hold repair keeps
# this much setup slack on the estimate.
set hold_setup_margin 20.0
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
legalize_top_cells
foreach net $held { $net setDoNotTouch 0 }
write_stage repaired

estimate_parasitics -placement
set reports $top_dir/reports
file delete $reports/repair.txt
foreach view $corners {
  set file [open $reports/repair.txt a]
  puts $file $view
  close $file
  report_checks -path_delay max -scenes $view -format slack_only >> $reports/repair.txt
  report_checks -path_delay min -scenes $view -format slack_only >> $reports/repair.txt
}
report_tns >> $reports/repair.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/repair_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/repair_paths.txt
