# Every instance and net of one database, a line each, so that two builds' databases can be compared
# with sort and diff where cmp finds them different: an instance's name, master, location (dbu),
# orientation, placement status, dont-touch, group and region; a net's name, signal type, pin count,
# non-default rule and dont-touch.
#   DB=build/d2d_chan/5_1_cts.odb OUT=FILE openroad -no_init -no_splash -exit scripts/inst_listing.tcl
read_db $::env(DB)
set f [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set loc [$inst getLocation]
  puts $f "[$inst getName] [[$inst getMaster] getName] $loc [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}] [expr {[$inst getRegion] eq "NULL" ? "-" : [[$inst getRegion] getName]}]"
}
foreach net [[ord::get_db_block] getNets] {
  set ndr [$net getNonDefaultRule]
  puts $f "NET [$net getName] [$net getSigType] [llength [$net getITerms]] [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}] [$net isDoNotTouch]"
}
close $f
