# Mean, earliest and latest late clock arrival of the registers behind each ICG of the top, at one corner:
# STAGE=final reads TOP_DIR/final.odb with the flow's extraction final.spef; another STAGE reads TOP_DIR/STAGE.odb
# on placement parasitics with the clock wires on M4's RC. Environment as flow/d2d_top/top.mk's TOP_ENV.
# Prints one line GATE {name} mean earliest latest registers, sorted by mean.
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(STAGE) eq "final"} { read_spef $top_dir/final.spef } else { set_wire_rc -clock -layer M4; estimate_parasitics -placement }
set block [ord::get_db_block]
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  return $pin
}
set all {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  set queue [list [[$inst findITerm GCLK] getNet]]; set times {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      if {[$it getIoType] ne "INPUT"} continue
      set i [$it getInst]
      if {[string match BUF* [[$i getMaster] getName]]} { lappend queue [[$i getFirstOutput] getNet] } elseif {[[$i getMaster] isSequential]} {
        set p [sta_pin $it]; if {[llength $p]} { lappend times [get_property $p arrival_max_rise] } }
    }
  }
  set m [expr {[tcl::mathop::+ {*}$times]/[llength $times]}]
  lappend all [list [$inst getName] [format %.1f $m] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] [llength $times]]
}
foreach r [lsort -real -index 1 $all] { puts "GATE $r" }
