source $::env(TOP_FLOW)/setup.tcl
# the placed database, or the final one once it exists (TOP_IR_STAGE)
set stage placed
if {[info exists ::env(TOP_IR_STAGE)]} { set stage $::env(TOP_IR_STAGE) }
read_db $top_dir/$stage.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
# closing notes: the platform gives m8 and m9 no resistance (PSM-0021); these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  read_spef $top_dir/$stage.spef
}

# each partition draws its own run's power when there is one, else the planning estimate
# (Edisto-D2D specification, section Power)
set chan_watts [expr {$::env(TOP_CHAN_MW) / 1000.0}]
set chan_master [[ord::get_db] findMaster d2d_chan]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $chan_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $chan_watts
  }
}

set report [open $top_dir/reports/ir_$stage.txt w]
puts $report "partition power $::env(TOP_CHAN_MW) mW each, corner $corner"
close $report
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $top_dir/$net.vsrc -voltage_file $top_dir/reports/ir_${stage}_$net.csv
}
