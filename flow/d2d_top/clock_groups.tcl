# the top's own clk_ring registers grouped by the clock gate in front of them (or ungated), with each
# group's late arrival range at TOP_CORNER on the final database and its SPEF; writes 'GRP' lines
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
read_spef $top_dir/final.spef
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk_ring] -clock_pins] {
  if {[[[$pin instance] cell] name] eq "d2d_chan"} continue
  set a [get_property $pin arrival_max_rise]
  # up the tree to the first clock gate
  set p $pin; set gate "ungated"; set depth 0
  while {$depth < 30} {
    set net [get_nets -of_objects $p]
    set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drv] == 0} break
    set inst [get_cells -of_objects $drv]
    if {[get_property $inst ref_name] eq "ICGx1_ASAP7_75t_L"} { set gate [get_full_name $inst]; break }
    set ins [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $ins] != 1} break
    set p $ins; incr depth
  }
  dict lappend groups $gate $a
}
dict for {g v} $groups {
  set v [lsort -real $v]
  puts [format "GRP %-50s n=%4d min %.1f max %.1f mean %.1f" $g [llength $v] [lindex $v 0] [lindex $v end] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}]]
}
