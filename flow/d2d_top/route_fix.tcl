# The nets that sign-off's routing check names, routed again on the ECO's database. Release 1.0's top
# ECO ended with the router's own count at 0 violations (DRT-0199), yet its rebuild from an empty
# build folder failed sign-off's routing check on one M6 spacing between _05892_ and
# clk_ring_spine_top_0_out at (19.495, 61.232) um. So the step that ends the top's routing is
# followed by that check, and each net in a marker loses its wires and is routed again here, as the
# ECO routes: every other wire stays (closing notes of the sign-off tool, ECOs).
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# routing/violations.txt of the check: "RULE: NET and NET at X Y um", or one net
set violations $::env(TOP_ROUTE_FIX_VIOLATIONS)
if {![file readable $violations]} {
  utl::error FLW 70 "no routing violations file $violations"
}
set channel [open $violations]
set lines [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {![regexp {^[^:]+: (.+) at [-\d.]+ [-\d.]+ um$} $line -> named]} {
    utl::error FLW 71 "cannot read the violation line '$line'"
  }
  foreach name [regsub -all { and } $named " "] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 72 "the violation names $name, which is not a net of the top"
    }
    if {[$net isSpecial]} continue
    if {$net ni $nets} { lappend nets $net }
  }
}
if {![llength $nets]} {
  utl::error FLW 73 "no routed net to route again in $violations"
}

# the router's passes, as the ECO's route (eco.tcl)
set route_iterations 64
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc $top_dir/reports/route_fix_drc.rpt -verbose 1
utl::info FLW 74 "routed again: [join [lmap net $nets {$net getName}] {, }]"
write_db $top_dir/eco.odb
