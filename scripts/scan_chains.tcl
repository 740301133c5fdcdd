set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
read_db $database
set block [ord::get_db_block]
file mkdir $out_dir
write_verilog $out_dir/[$block getName].v

# 16 clk_link chains and 1 clk_ring chain (Edisto-D2D specification, section Clock trees and scan)
set chain_count 17
# a chain net reaches its next element through a few buffers or inverters; repair and the tree add them
set depth_limit 50

proc fail {text} {
  puts "SCAN TRACE FAIL: $text"
  exit 1
}

# The chain elements that a net reaches through buffers and inverters: {kind instance parity}.
# kind is flop (at SI), latch (a lockup latch's D) or port (a scan_out bit).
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
        if {$pin eq "SI" && [string match SDF* $master]} {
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each chain from its scan_in bit to its scan_out bit. A scan flop stores SI and drives QN, so it
# inverts; an inverter inverts; buffers and the lockup latch do not. The parity of all inversions
# is the polarity at scan_out.
set info [open $out_dir/chains.hex w]
set summary [open $out_dir/chains.txt w]
set visited {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set length 0
  set parity 0
  set first ""
  set last ""
  set latch ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain breaks after $length flops"
    }
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain: net [$net getName] after $length flops reaches [llength $sinks] chain elements: [lrange $sinks 0 3]"
    }
    lassign [lindex $sinks 0] kind element step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $element"
      }
      break
    }
    set name [$element getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain meets $name, already in chain [dict get $visited $name]"
    }
    dict set visited $name $chain
    if {$kind eq "latch"} {
      set latch $name
    } else {
      if {$latch ne ""} {
        fail "chain $chain has flop $name after its lockup latch $latch"
      }
      incr length
      set parity [expr {$parity ^ 1}]
      if {$first eq ""} {
        set first $name
      }
      set last $name
    }
    set net [output_net $element]
  }
  set total [expr {$total + $length}]
  puts $info [format "%05x" [expr {($parity << 16) | $length}]]
  set line [format "chain %2d: %4d flops, %s at scan_out, lockup latch %s, first %s, last %s" $chain $length \
    [expr {$parity ? "inverted" : "upright"}] [expr {$latch eq "" ? "none" : $latch}] $first $last]
  puts $summary $line
  puts $line
}
close $info

# every scan flop of the netlist lies on some chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    incr loose
    if {$loose <= 5} {
      puts "not on a chain: [$inst getName]"
    }
  }
}
puts $summary "$total flops on $chain_count chains, $loose scan flops on none"
close $summary
puts "$total flops on $chain_count chains, $loose scan flops on none"
if {$loose} {
  fail "$loose scan flops are on no chain"
}
puts "SCAN TRACE PASS: $database"
