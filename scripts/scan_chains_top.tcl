set database $::env(DATABASE)
set chan_chains $::env(CHAN_CHAINS)
set out_dir $::env(OUT_DIR)
read_db $database
set block [ord::get_db_block]
file mkdir $out_dir
write_verilog $out_dir/[$block getName].v

# 16 clk_link and 1 clk_ring chains through every partition, and the top's own chains 17 and 18
# (Edisto-D2D specification, section Clock trees and scan)
set partition_chains 17
set chain_count 19
# a chain net reaches its next element through a few buffers or inverters; repair and the tree add them
set depth_limit 50
# chains.hex: bit 20 the polarity, bits 19:0 the length, as scripts/scan_flush_top_tb.sv reads it
set length_bits 20

proc fail {text} {
  puts "SCAN TRACE FAIL: $text"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# {length parity} of each partition chain, from the partition's chains.hex (scripts/scan_chains.tcl)
if {![file readable $chan_chains]} {
  fail "no partition trace $chan_chains"
}
set input [open $chan_chains]
set partition_trace {}
foreach word [split [string trim [read $input]] \n] {
  if {![regexp {^[0-9a-fA-F]{5}$} $word]} {
    fail "$chan_chains: '$word' is not a chain"
  }
  scan $word %x value
  lappend partition_trace [list [expr {$value & 0xffff}] [expr {$value >> 16}]]
}
close $input
if {[llength $partition_trace] != $partition_chains} {
  fail "$chan_chains holds [llength $partition_trace] chains, not $partition_chains"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "d2d_chan"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  fail "no d2d_chan instance in $database"
}

# The chain elements that a net reaches through buffers and inverters: {kind element parity}.
# kind is flop (at SI), latch (a lockup latch's D), partition (a d2d_chan scan_in pin, element
# {instance bit}) or port (a scan_out bit).
proc chain_sinks {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < $::depth_limit && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry net parity
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "d2d_chan"} {
          if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
            lappend found [list partition [list $inst $bit] $parity]
          }
        } elseif {$pin eq "SI" && [string match SDF* $master]} {
          lappend found [list flop $inst $parity]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend found [list latch $inst $parity]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend next_frontier [list [[$inst findITerm Y] getNet] $parity]
        } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
          lappend next_frontier [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

proc element_name {kind element} {
  switch $kind {
    port { return $element }
    partition { return "[plain [[lindex $element 0] getName]]/scan_in\[[lindex $element 1]\]" }
    default { return [plain [$element getName]] }
  }
}

# a flop or latch's output: {net parity}
proc element_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# Each chain from its scan_in bit to its scan_out bit. A partition adds its chain's length and
# polarity from the partition's own trace. A top flop or latch inverts when it drives QN (SDFHx1
# stores SI and drives only QN), an inverter inverts, buffers do not.
set info [open $out_dir/chains.hex w]
set summary [open $out_dir/chains.txt w]
set visited {}
set total_top 0
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set length 0
  set parity 0
  set top_flops 0
  set passed {}
  set lockups {}
  # the path as runs: scan_in, then each partition, each run of top flops, each lockup latch
  set path [list "scan_in\[$chain\]"]
  set run 0
  set run_first ""
  set run_last ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain breaks after $length flops"
    }
    set sinks [chain_sinks $net]
    if {[llength $sinks] == 0} {
      fail "chain $chain breaks: net [plain [$net getName]] after $length flops reaches no chain element"
    }
    if {[llength $sinks] > 1} {
      fail "chain $chain: net [plain [$net getName]] after $length flops reaches [llength $sinks] chain elements:\
        [join [lmap sink [lrange $sinks 0 3] {element_name {*}[lrange $sink 0 1]}] {, }]"
    }
    lassign [lindex $sinks 0] kind element step
    set parity [expr {$parity ^ $step}]
    if {$kind ne "flop" && $run} {
      lappend path "$run top flops ([plain $run_first] to [plain $run_last])"
      set run 0
    }
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $element"
      }
      lappend path $element
      break
    }
    if {$kind eq "partition"} {
      lassign $element inst bit
      set name "[plain [$inst getName]]/scan_in\[$bit\]"
      if {$bit != $chain} {
        fail "chain $chain enters $name"
      }
      if {[dict exists $visited $name]} {
        fail "chain $chain meets $name again"
      }
      dict set visited $name $chain
      lassign [lindex $partition_trace $bit] chan_length chan_parity
      incr length $chan_length
      set parity [expr {$parity ^ $chan_parity}]
      lappend passed [plain [$inst getName]]
      lappend path "[plain [$inst getName]] ($chan_length flops, [expr {$chan_parity ? "inverted" : "upright"}])"
      set output [$inst findITerm "scan_out\[$bit\]"]
      if {$output eq "NULL"} {
        fail "[plain [$inst getName]] has no scan_out\[$bit\]"
      }
      set net [$output getNet]
      continue
    }
    set name [$element getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain meets [plain $name], already in chain [dict get $visited $name]"
    }
    dict set visited $name $chain
    if {$kind eq "latch"} {
      lappend lockups [plain $name]
      lappend path [plain $name]
    } else {
      incr length
      incr top_flops
      if {$run == 0} {
        set run_first $name
      }
      set run_last $name
      incr run
    }
    lassign [element_output $element] net step
    set parity [expr {$parity ^ $step}]
  }
  if {$length >= (1 << $length_bits)} {
    fail "chain $chain: $length flops do not fit chains.hex"
  }
  incr total $length
  incr total_top $top_flops
  puts $info [format "%06x" [expr {($parity << $length_bits) | $length}]]
  set line [format "chain %2d: %5d flops, %s at scan_out, %d partitions, %d top flops, lockup latches at the top: %s" \
    $chain $length [expr {$parity ? "inverted" : "upright"}] [llength $passed] $top_flops \
    [expr {[llength $lockups] ? [join $lockups ", "] : "none"}]]
  puts $summary $line
  puts $summary "  path: [join $path { > }]"
  puts $line
}
close $info

# every partition's chain inputs are reached, and every scan flop and lockup latch of the top lies on a chain
set missed 0
foreach inst $partitions {
  for {set bit 0} {$bit < $partition_chains} {incr bit} {
    set name "[plain [$inst getName]]/scan_in\[$bit\]"
    if {![dict exists $visited $name]} {
      incr missed
      puts "no chain reaches $name"
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDF* $master] || [string match DLL* $master]) && ![dict exists $visited [$inst getName]]} {
    incr loose
    if {$loose <= 5} {
      puts "not on a chain: [plain [$inst getName]]"
    }
  }
}
set line "$total flops on $chain_count chains through [llength $partitions] partitions, $total_top of them the top's;\
  $loose top scan flops or latches on none, $missed partition chain inputs reached by none"
puts $summary $line
close $summary
puts $line
if {$missed} {
  fail "$missed partition chain inputs are reached by no chain"
}
if {$loose} {
  fail "$loose top scan flops or latches are on no chain"
}
puts "SCAN TRACE PASS: $database with [llength $partitions] partitions"
