# Where the top's hold buffers sit and why: every hold buffer of a routed top database is traced
# through the buffers around it to the driver of its net (a top port, a partition output, a top
# register or gate) and to the pins that it delays (partition inputs, top registers, top outputs).
# Each such pin's worst hold path at the fast corner is then split into the launch clock, the
# capture clock, the check (the partition view's input hold constraint or the register's Liberty
# hold), the uncertainty, the top's own data path and the hold buffers' share of it, so that the
# slack with the buffers removed follows to first order: slack less the buffers' delay, each
# buffer with the wire it drives (the wire that would join driver and pin without them is not
# timed again).
#
# Environment:
#   DATABASE  the top's database (release 1.0: build/d2d_top/final.odb)
#   VIEWS     the folder of the partition's views d2d_chan_<corner>.lib
#   OUT       the report to write; OUT.tsv gets one line per delayed pin
#   SPEF      the top's extraction for the corner; empty: placement estimates, as repair.tcl times
#   SDC       the top's constraints (constraints/d2d_top.sdc); MODE func (default) or shift
#   CORNER    FF (default), the corner of the hold checks that the repair closed
# Prints HOLD BUFFERS DONE; exits 1, with HOLD BUFFERS FAIL and the reason, when an input is
# missing, when the database holds no hold buffer, or when a hold buffer has no driver or no load
# (run on the top's cts.odb, which has none, it failed so). Delayed pins that no hold path reaches
# in the mode are listed at the end.
# Rerun it on any top database and views: the checks, clocks and margins are read, not assumed.

proc fail {text} {
  puts "HOLD BUFFERS FAIL: $text"
  exit 1
}

set database $::env(DATABASE)
set views $::env(VIEWS)
set out $::env(OUT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/d2d_top.sdc"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# hold is closed at the fast corner (flow/d2d_top/repair.tcl loads SS and FF; sign-off's worst
# hold is at FF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set view_lib $views/d2d_chan_$corner.lib

set inputs [list $database $view_lib $sdc]
if {$spef ne ""} { lappend inputs $spef }
foreach path $inputs {
  if {![file readable $path]} { fail "$path does not exist" }
}

# the names that repair_timing gives its hold buffers (hold<N>) and that flow/d2d_top/eco.tcl gives
# the ones it adds in front of sign-off's hold endpoints (eco_hold_<N>)
set hold_name {^(hold|eco_hold_)[0-9]+$}
# the kit's buffers (hold buffers among them, BUFx2) and inverters: a chain is followed through
# them to the driver that launches the data and to the pins whose hold it protects
set buffer_master {^(BUFx[0-9]+f?|INVx[0-9]+)_ASAP7_75t_[LRS]+$}
# the kit's registers and clock gates, whose data pins end a hold path
set register_master {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}

# the flow's Liberty set (flow/d2d_top/setup.tcl): LVT only, the partition's view, the replay macro
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
  SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_[format $pattern $corner]
}
read_liberty $view_lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $database
set block [ord::get_db_block]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extraction $spef"
} else {
  # as flow/d2d_top/repair.tcl: the platform's RC and run T3's extraction of the clk_link spine
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set clock_wire_resistance 0.0131
  set clock_wire_capacitance 0.101
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -placement
  set parasitics "placement estimates (repair.tcl's RC)"
}
set ::clock_tree_built 1
read_sdc $sdc

# ---- the hold buffers and the structure around them
set holds {}
foreach inst [$block getInsts] {
  if {[regexp $hold_name [$inst getName]]} { lappend holds $inst }
}
if {[llength $holds] == 0} { fail "$database has no cell named as a hold buffer ($hold_name)" }

proc is_buffer {inst} {
  expr {[regexp $::buffer_master [[$inst getMaster] getName]]}
}
proc is_hold {inst} {
  expr {[regexp $::hold_name [$inst getName]]}
}
proc bus {name} {
  regsub {\[[0-9]+\]$} $name {}
}
# the top module of a flat instance name: u_err_log.gen_entry[0].entry_q[18]$_SDFF_PP0_ -> u_err_log
proc module_of {name} {
  set first [lindex [split $name .] 0]
  expr {[string first . $name] < 0 ? "top" : [regsub {\[[0-9]+\]$} $first {}]}
}
# the class of a driver or a load: a top port, a partition pin, a top register's pin or a top gate
proc pin_class {term} {
  if {[string match *dbBTerm* $term]} {
    return [list "port [bus [$term getName]]" -]
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list "[$master getName] [bus [[$term getMTerm] getName]]" [plain [$inst getName]]]
  }
  set module [module_of [plain [$inst getName]]]
  if {[regexp $::register_master [$master getName]]} {
    if {[$term isOutputSignal]} { return [list "$module register" -] }
    return [list "$module register [[$term getMTerm] getName]" -]
  }
  return [list "$module logic" -]
}
# the name as the timer gives it: the database escapes the brackets of flat names
proc plain {name} {
  string map {\\ {}} $name
}
proc term_name {term} {
  if {[string match *dbBTerm* $term]} { return [plain [$term getName]] }
  return [plain "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# back from a buffer's input, through buffers, to the net's first driver
proc source_of {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $driver }
  }
}
# forward from a buffer's output, through buffers, to the loads that are not buffers
proc loads_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load] && ![[$load getMaster] isBlock]} {
        lappend queue $load
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# each hold buffer's source class and the classes of the pins it delays
set sinks [dict create]
set buffer_class [dict create]
set unconnected {}
foreach inst $holds {
  set source [source_of $inst]
  if {$source eq "NULL"} {
    lappend unconnected [$inst getName]
    continue
  }
  lassign [pin_class $source] source_class source_part
  set loads [loads_of $inst]
  if {[llength $loads] == 0} {
    lappend unconnected [$inst getName]
    continue
  }
  set classes {}
  set parts {}
  foreach load $loads {
    lassign [pin_class $load] load_class load_part
    lappend classes $load_class
    lappend parts [expr {$load_part ne "-" ? $load_part : $source_part}]
    dict set sinks [term_name $load] [list $source_class $load_class [lindex $parts end]]
  }
  set classes [lsort -unique $classes]
  set parts [lsort -unique $parts]
  dict set buffer_class [$inst getName] [list "$source_class -> [join $classes { + }]" [join $parts +] \
    [[$inst getMaster] getName]]
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] hold buffers reach no load or no driver: [lrange $unconnected 0 9]"
}

# ---- the worst hold path to each delayed pin
proc ps {seconds} { expr {$seconds * 1e12} }
set endpoints {}
set throughs {}
dict for {name info} $sinks {
  set class [lindex $info 1]
  if {[string match "port *" $class]} {
    lappend endpoints [get_ports $name]
  } elseif {[string match "d2d_chan *" $class] || [string match "* register *" $class]} {
    lappend endpoints [get_pins $name]
  } else {
    lappend throughs [get_pins $name]
  }
}
# per delayed pin: the class, the chain of hold buffers on its worst path, their delay (each one's
# cell delay and the wire it drives) and the parts of the hold check
# (OpenSTA frees a search's paths at the next search, so each batch is read before the next)
proc take {path_ends {through ""}} {
  global sinks hold_name rows timed
  foreach path_end $path_ends {
    set points [get_property $path_end points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    set times [lmap point $points {get_property $point arrival}]
    set sink $through
    if {$sink eq ""} {
      foreach name $pins {
        if {[dict exists $sinks $name]} { set sink $name }
      }
    }
    if {$sink eq "" || [dict exists $timed $sink]} continue
    dict set timed $sink 1
    set chain 0
    set chain_delay 0.0
    set last [expr {[llength $pins] - 1}]
    for {set i 0} {$i < $last} {incr i} {
      set name [lindex $pins $i]
      if {[regexp {^(.*)/A$} $name -> inst_name] && [regexp $hold_name $inst_name]} {
        incr chain
        # A to Y, and Y to the next pin
        set chain_delay [expr {$chain_delay + [lindex $times [expr {min($i + 2, $last)}]] - [lindex $times $i]}]
      }
    }
    set launch [lindex $times 0]
    set arrival [ps [$path_end data_arrival_time]]
    set required [ps [$path_end data_required_time]]
    set capture [ps [$path_end target_clk_delay]]
    set check [ps [$path_end margin]]
    set uncertainty [expr {$required - $capture - $check}]
    set slack [ps [$path_end slack]]
    lassign [dict get $sinks $sink] source_class sink_class part
    lappend rows [list "$source_class -> $sink_class" $part $sink [get_full_name [get_property $path_end endpoint]] \
      $chain $chain_delay $slack [expr {$slack - $chain_delay}] $launch $capture $check $uncertainty \
      [expr {$arrival - $launch}] [expr {$arrival - $launch - $chain_delay}] [lindex $pins 0] \
      [expr {$capture + $check + $uncertainty - $launch}]]
  }
}
set rows {}
set timed [dict create]
take [sta::find_timing_paths -path_delay min -to $endpoints -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1e30]
foreach pin $throughs {
  take [sta::find_timing_paths -path_delay min -through $pin -group_path_count 1 \
    -endpoint_path_count 1 -slack_max 1e30] [get_full_name $pin]
}
set untimed [lmap name [dict keys $sinks] {expr {[dict exists $timed $name] ? [continue] : $name}}]

# ---- report
proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} { return 0.0 }
  expr {$n % 2 ? [lindex $values [expr {$n / 2}]] : ([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}
}
proc fmt {value} { format %.1f $value }

set file [open $out w]
puts $file "scripts/hold_buffers.tcl: hold buffers of $database"
puts $file "views $view_lib; $parasitics; $sdc, MODE $::MODE; corner $corner"
foreach {clock label} [array get ::clock_arrival::chosen] {
  lassign [split $clock ,] clock_name pin_name
  set pin [get_pins $pin_name]
  puts $file "port budget reference of $clock_name: $pin_name, clock arrival [fmt [get_property $pin arrival_min_rise]] ps early, [fmt [get_property $pin arrival_max_rise]] ps late"
}
set masters [dict create]
dict for {name info} $buffer_class { dict incr masters [lindex $info 2] }
puts $file "[llength $holds] hold buffers ([join [lmap {m n} $masters {list $n $m}] {, }]); [dict size $sinks] pins delayed, [llength $rows] timed"
puts $file ""

# buffers per class and per partition
set by_class [dict create]
set by_part [dict create]
dict for {name info} $buffer_class {
  lassign $info class part
  dict incr by_class $class
  dict set by_part $class $part [expr {[dict exists $by_part $class $part] ? [dict get $by_part $class $part] + 1 : 1}]
}
puts $file "buffers by class (source -> delayed pins)"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
  puts $file [format "  %6d  %s" $count $class]
}
puts $file ""
puts $file "buffers by class and partition"
dict for {class parts} $by_part {
  puts $file "  $class: [join [lmap {part count} [lsort -stride 2 $parts] {list $part $count}] {, }]"
}
puts $file ""

# per class of delayed pin: chain length, chain delay, slack with and without, the check's parts
set groups [dict create]
foreach row $rows { dict lappend groups [lindex $row 0] $row }
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} [dict keys $groups]]
puts $file "delayed pins by class, worst hold path at $corner (ps): median (min .. max)"
puts $file [format "  %-50s %5s %-13s %-20s %-20s %-20s" class pins chain delay slack "slack without"]
foreach class $order {
  set members [dict get $groups $class]
  set cells {}
  foreach index {4 5 6 7} {
    set values [lmap row $members {lindex $row $index}]
    lappend cells [format "%s (%s .. %s)" [fmt [median $values]] [fmt [tcl::mathfunc::min {*}$values]] [fmt [tcl::mathfunc::max {*}$values]]]
  }
  set chains [lmap row $members {lindex $row 4}]
  set cells [lreplace $cells 0 0 [format "%d (%d .. %d)" [expr {int([median $chains])}] [tcl::mathfunc::min {*}$chains] [tcl::mathfunc::max {*}$chains]]]
  puts $file [format "  %-50s %5d %-13s %-20s %-20s %-20s" $class [llength $members] {*}$cells]
}
puts $file ""
puts $file "the parts of each class's hold check at $corner (ps): median (min .. max)"
puts $file "  chain: hold buffers on the pin's worst path; delay: theirs with the wires they drive; slack"
puts $file "  without: slack less that delay; launch: the launch clock at the start (the port budget's"
puts $file "  reference register plus the minimum input delay, or the driver's clock pin); capture: the"
puts $file "  capture clock at the check's clock pin; check: the view's input hold or Liberty's hold;"
puts $file "  unc: uncertainty less clock pessimism removal; top path: the data path less the buffers;"
puts $file "  need: capture + check + unc - launch, the data path that holds with no slack"
foreach class $order {
  set members [dict get $groups $class]
  puts $file "  $class: [llength $members] pins"
  foreach label {launch capture check unc "top path" need} index {8 9 10 11 13 15} {
    set values [lmap row $members {lindex $row $index}]
    puts $file [format "    %-14s %8.1f  (%.1f .. %.1f)" $label [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set lengths [dict create]
  foreach row $members { dict incr lengths [lindex $row 4] }
  puts $file "    chain lengths: [join [lmap {n c} [lsort -stride 2 -integer $lengths] {list ${n}:$c}] {, }]"
}
puts $file ""

# per partition, over its delayed input pins: buffers, pins, mean chain, capture clock and need
puts $file "per partition, the delayed pins of the d2d_chan classes (means; ps)"
set partition_buffers [dict create]
dict for {name info} $buffer_class {
  foreach part [split [lindex $info 1] +] {
    if {$part ne "-"} { dict incr partition_buffers $part }
  }
}
set by_partition [dict create]
foreach row $rows {
  if {[lindex $row 1] ne "-"} { dict lappend by_partition [lindex $row 1] $row }
}
foreach part [lsort [dict keys $by_partition]] {
  set members [dict get $by_partition $part]
  set means {}
  foreach index {4 9 15} {
    set values [lmap row $members {lindex $row $index}]
    lappend means [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  }
  puts $file [format "  %-20s buffers %5d  pins %4d  chain %.2f  capture %.1f  need %.1f" $part \
    [expr {[dict exists $partition_buffers $part] ? [dict get $partition_buffers $part] : 0}] [llength $members] {*}$means]
}
puts $file ""

# With COMPARE, this script's table of another session on the same buffers (the placement
# estimates that repair.tcl timed on): each pin's buffer delay here is split, exactly, into the
# deficit here (need less the top path), the slack that the other session leaves (the repair's
# margin and its last buffer's overshoot), the need that the other session adds (its clocks and
# checks), and the rest (the buffers' and the top path's own delay there against here).
# Means, so that the parts add up to the delay.
set compare [expr {[info exists ::env(COMPARE)] ? $::env(COMPARE) : ""}]
if {$compare ne ""} {
  if {![file readable $compare]} { fail "COMPARE names $compare, which does not exist" }
  set channel [open $compare]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set other [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    dict set other [lindex $fields 2] $fields
  }
  proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
  }
  puts $file "the buffers' delay here split against $compare (ps, means per pin)"
  puts $file "  deficit: need less top path here (what the buffers must give at this session's timing);"
  puts $file "  left there: the slack the other session reads with the buffers (margin and overshoot);"
  puts $file "  need there less here: how much more the other session asks (its clocks, its checks);"
  puts $file "  rest: the buffers' and top path's delay here against there; sum = delay"
  puts $file [format "  %-50s %5s %8s %8s %10s %10s %7s %8s" class pins delay deficit "left there" "need diff" rest "launch d"]
  foreach class $order {
    set parts {{} {} {} {} {} {}}
    foreach row [dict get $groups $class] {
      set pin [lindex $row 2]
      if {![dict exists $other $pin]} continue
      set there [dict get $other $pin]
      # columns of the table: 5 chain_delay, 6 slack, 8 launch, 13 top_path, 15 need
      set delay [lindex $row 5]
      set deficit [expr {[lindex $row 15] - [lindex $row 13]}]
      set left [lindex $there 6]
      set need_diff [expr {[lindex $there 15] - [lindex $row 15]}]
      set rest [expr {$delay - $deficit - $left - $need_diff}]
      set launch_diff [expr {[lindex $there 8] - [lindex $row 8]}]
      foreach k {0 1 2 3 4 5} value [list $delay $deficit $left $need_diff $rest $launch_diff] {
        lset parts $k [concat [lindex $parts $k] $value]
      }
    }
    if {![llength [lindex $parts 0]]} continue
    puts $file [format "  %-50s %5d %8.1f %8.1f %10.1f %10.1f %7.1f %8.1f" $class [llength [lindex $parts 0]] \
      {*}[lmap values $parts {mean $values}]]
  }
  puts $file ""
}
if {[llength $untimed]} {
  puts $file "pins delayed but not timed (no hold path at $corner in $::MODE): [llength $untimed]: [lrange $untimed 0 19]"
}
close $file

set file [open $out.tsv w]
puts $file [join {class partition pin endpoint chain chain_delay slack slack_without launch capture check uncertainty data_path top_path start need} \t]
foreach row [lsort -index 0 $rows] {
  puts $file [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $file
puts "HOLD BUFFERS DONE: [llength $holds] hold buffers, [llength $rows] pins timed, $out"
