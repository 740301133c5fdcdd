# late arrival at the input and output of each trunk, centre and path buffer of both clocks for
# partitions 1 and 5, and at their clock pins, on the final database and its SPEF; writes 'ST' lines
source $::env(TOP_FLOW)/setup.tcl
read_db $top_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
read_spef $top_dir/final.spef
foreach c {clk_link clk_ring} {
  foreach n [list ${c}_spine_trunk_0 ${c}_spine_trunk_1 ${c}_spine_trunk_2 ${c}_spine_centre ${c}_spine_tree_5_0 ${c}_tap_5 ${c}_spine_tree_1_0 ${c}_tap_1] {
    if {[llength [get_cells -quiet $n]]==0} continue
    puts [format "ST %-26s A %.1f Y %.1f" $n [get_property [get_pins $n/A] arrival_max_rise] [get_property [get_pins $n/Y] arrival_max_rise]]
  }
  foreach i {1 5} { puts [format "ST %s pin%d %.1f" $c $i [get_property [get_pins "gen_chan\[$i\].u_chan/$c"] arrival_max_rise]] }
}
