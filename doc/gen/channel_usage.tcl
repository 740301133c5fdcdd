# Global-route usage of a routed partition, layer by layer, from the global route that its
# database holds. OpenROAD keeps the global router's result with the database, and the routing
# heat map reads its usage per gcell back without a new global route. For run R7's
# build/d2d_chan/6_3_final.odb the map of all layers equals, gcell for gcell, the map that
# flow/d2d_chan/global_route.tcl dumped after its repair (reports/5_2_congestion.csv), so the
# same reading of revision B's database gives the usage that the ECO's incremental global route
# left: revision A's guides for the nets it did not touch, new guides for the rest.
#
# The map that revision B's database holds is not that: it differs from R7's over the whole die
# (the ECO's session counted the layout afresh), so for a comparison of the two layouts the
# script can also route both again. With USAGE_ROUTE=fresh it takes every wire off in memory
# (the database on disk is never written) and runs the global router on the placement as
# flow/d2d_chan/global_route.tcl does: signals on M2 to M6, clocks on M4 to M6, a 0.25 layer
# adjustment. The router's own table of usage per layer goes to the log.
#
# Usage: USAGE_DB=database USAGE_DIR=folder [USAGE_ROUTE=stored|fresh] [USAGE_REFERENCE=csv] \
#          [USAGE_THREADS=n] QT_QPA_PLATFORM=offscreen \
#          openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl
#
# Writes USAGE_DIR/usage_LAYER.csv for LAYER All and M2 to M6, each x0,y0,x1,y1,percent with the
# gcell in um, and USAGE_DIR/regions.txt (die, macros, the revision B region). With USAGE_REFERENCE, the map
# of all layers must equal that file gcell for gcell, or the script stops with an error (status 1).
# It stops too when the database holds no global route.

# under -gui, exit ends with status 0 whatever its argument, so a failure raises an error, which
# ends openroad with status 1 in both modes
proc fail {message} {
  puts "CHANNEL USAGE FAIL: $message"
  error $message
}

foreach name {USAGE_DB USAGE_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set routing_layers {M2 M3 M4 M5 M6}  ;# the partition's signal layers (flow/d2d_chan/global_route.tcl)
set reference_tolerance 1e-6         ;# percent; the reference is the same dump, so it must match exactly
set layer_adjustment 0.25            ;# flow/d2d_chan/global_route.tcl, from the platform's fastroute.tcl
set threads 2                        ;# the shared machine's share for this script
if {[info exists ::env(USAGE_THREADS)]} {
  set threads $::env(USAGE_THREADS)
}
set route stored
if {[info exists ::env(USAGE_ROUTE)]} {
  set route $::env(USAGE_ROUTE)
}
if {$route ni {stored fresh}} {
  fail "USAGE_ROUTE is $route, not stored or fresh"
}

file mkdir $::env(USAGE_DIR)
if {$route eq "fresh"} {
  # the router finds the clock nets through timing, so the libraries and the SDC come first, as in
  # the flow's stages (flow/d2d_chan/common.tcl, which needs CHAN_BUILD for its report folder)
  set ::env(CHAN_BUILD) $::env(USAGE_DIR)
  source [file dirname [file normalize [info script]]]/../../flow/d2d_chan/common.tcl
  set ::clock_tree_built 1
  read_libraries
  read_db $::env(USAGE_DB)
  read_constraints
} else {
  read_db $::env(USAGE_DB)
}
set_thread_count $threads
set block [ord::get_db_block]
if {$route eq "fresh"} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "wires taken off $removed nets (in memory only)"
  grt::clear_route_guides
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 $layer_adjustment
  global_route -verbose
} elseif {![grt::have_routes]} {
  fail "$::env(USAGE_DB) holds no global route"
}

# per gcell, the map's Congestion: the share of the layer's tracks taken, in percent, the tracks
# that blockages take included (over the macros, which block M1 to M4, M2 to M4 read 100%). The
# map is built again after each setting, or it keeps the first one
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
foreach layer [concat All $routing_layers] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(USAGE_DIR)/usage_$layer.csv
}

# places that the summary needs, in um
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
set regions [open $::env(USAGE_DIR)/regions.txt w]
set die [$block getDieArea]
puts $regions "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $regions "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $regions "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
set property [odb::dbStringProperty_find $block eco_region]
if {$property ne "NULL" && $property ne ""} {
  puts $regions "eco_region [$property getValue]"
}
close $regions

if {[info exists ::env(USAGE_REFERENCE)]} {
  proc read_map {path} {
    set channel [open $path]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    set map {}
    foreach row $rows {
      lassign [split $row ,] x0 y0 x1 y1 value
      dict set map "$x0,$y0,$x1,$y1" $value
    }
    return $map
  }
  set ours [read_map $::env(USAGE_DIR)/usage_All.csv]
  set theirs [read_map $::env(USAGE_REFERENCE)]
  set differ 0
  dict for {key value} $theirs {
    if {![dict exists $ours $key] || abs([dict get $ours $key] - $value) > $reference_tolerance} {
      incr differ
    }
  }
  if {$differ || [dict size $ours] != [dict size $theirs]} {
    fail "$differ of [dict size $theirs] gcells differ from $::env(USAGE_REFERENCE) ([dict size $ours] read here)"
  }
  puts "reference $::env(USAGE_REFERENCE): all [dict size $theirs] gcells equal"
}
puts "CHANNEL USAGE PASS: [llength $routing_layers] layers and all layers of $::env(USAGE_DB), $route global route -> $::env(USAGE_DIR)"
