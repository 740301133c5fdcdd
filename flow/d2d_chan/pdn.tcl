source [file dirname [info script]]/common.tcl
load_stage 3_1_taps

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1/M2 rails on the cell rows, M5/M6 straps, pins on M6 for the top's grid (Edisto-D2D specification, section Power)
set rail_width 0.018    ;# the cells' own rail width
set rail_pitch 0.54     ;# two rows, VDD and VSS alternating
set strap_pitch 5.4     ;# the platform's grid, 1% drop inside the partition (locked limits)
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the M5 straps pass over the macros, which block only M1-M4, and drop onto their M4 supply pins.
# At the core grid's 5.4 um pitch one pair crossed each 8.36 um macro, and run R6 read 1.64% of
# static drop at the macros against the 1% limit, all of it at their own nodes (9.2 mW each, the
# rows beside them 0.56%). The macro grid adds a pair every 1.08 um: with only the macros drawing
# current, an OpenROAD estimate on R6's layout fell from 4.25 to 1.32 mV at the worst macro.
set macro_halo 1.08
set macro_strap_pitch 1.08
define_pdn_grid -name replay -voltage_domains CORE -macro -cells $macro_name \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid replay -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_strap_pitch -offset $m5_offset
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M5 M6}

pdngen

set channel [open $report_dir/3_pdn.txt w]
foreach macro [replay_macros] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      puts $channel "[$macro getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]"
    }
  }
}
close $channel
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
save_stage 3_pdn
