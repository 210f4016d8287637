# Scan chain tracer

source [file join [file dirname [info script]] kit.tcl]

set netlist_file [check_file [check_input CHECK_NETLIST]]
set chains_file [check_input CHECK_CHAINS]
set report_file [check_input CHECK_REPORT]
set chain_count 24

# Read the netlist
puts "scan chains: reading $netlist_file"
read_kit_lefs
read_verilog $netlist_file
link_design velourite_llx
set block [ord::get_db_block]

# Tell how a one-input cell passes a bit: 0 kept, 1 inverted
proc cell_polarity {master} {
  set name [$master getName]
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return 0
  }
  check_abort "cannot tell the polarity of $name on a scan path"
}

# Tell whether a master is a one-input, one-output logic cell
proc is_path_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [llength [$master getMTerms]] <= 4}]
}

# Tell whether a net is the scan_mode port, directly or through buffers
proc from_scan_mode {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Tell whether an AND2 passes a chain when scan_mode is 1
# The flow gates each chain's last output with scan_mode, so that scan_out
# is 0 in functional mode; in shift mode the gate passes the chain.
proc scan_mode_gate_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return ""
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  set other_net [[$inst findITerm $other] getNet]
  if {$other_net eq "NULL" || ![from_scan_mode $other_net]} {
    return ""
  }
  return [[$inst findITerm Y] getNet]
}

# Find the scan inputs and scan_out ports reached from a net
# Follows buffers, inverters and the scan_mode gates only, and returns a list
# of {kind object parity}, kind being flop or port.
proc scan_targets {start_net} {
  set found {}
  set pending [list [list $start_net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gated [scan_mode_gate_output $iterm]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {$gated ne "" && $gated ne "NULL"} {
        lappend pending [list $gated $parity]
      } elseif {[is_path_cell $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ [cell_polarity $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Find the output of a scan flop and its polarity
proc flop_output {inst} {
  foreach {pin parity} {QN 1 Q 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $parity]
    }
  }
  return {}
}

# Count the scan ports
foreach prefix {scan_in scan_out} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "$prefix\\\[*" [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports != $chain_count} {
    check_abort "$ports $prefix ports for $chain_count chains"
  }
}

# Trace every chain from scan_in to scan_out
set lengths {}
set inversions {}
set lines {}
set on_chain {}
set broken 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_abort "no net on scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set parity 0
  set order {}
  set end ""
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] == 0} {
      set last [expr {[llength $order] ? [[lindex $order end] getName] : "scan_in\[$index\]"}]
      set end "broken after $last"
      break
    }
    if {[llength $targets] > 1} {
      set last [expr {[llength $order] ? [[lindex $order end] getName] : "scan_in\[$index\]"}]
      set end "forks after $last into [llength $targets] scan inputs"
      break
    }
    lassign [lindex $targets 0] kind target step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set end "ends at $target"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      set end "meets [$target getName] a second time"
      break
    }
    dict set on_chain [$target getName] $index
    lappend order $target
    set output [flop_output $target]
    if {$output eq {}} {
      set end "stops at [$target getName], which drives nothing"
      break
    }
    lassign $output net step
    set parity [expr {$parity ^ $step}]
  }
  if {$end eq "" && [llength $order] == 0} {
    set end "has no flop"
  }
  if {$end ne ""} {
    lappend lines "chain $index [string map {\\ {}} $end]"
    incr broken
    continue
  }
  lappend lengths [llength $order]
  lappend inversions $parity
  lappend lines [format "chain %2d  %5d flops  %s  first %s  last %s" $index [llength $order] \
    [expr {$parity ? "inverting" : "direct   "}] [string map {\\ {}} [[lindex $order 0] getName]] \
    [string map {\\ {}} [[lindex $order end] getName]]]
  puts "scan chains: chain $index, [llength $order] flops"
}

# Find flops that no chain reaches
# The reset synchronizer flops have no scan twin and the spare flops wait
# for a metal change, so both stay off the chains.
set unchained {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name] || [string match DFFASRHQN* $master_name]} {
    continue
  }
  if {[string match u_spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend unchained [string map {\\ {}} [$inst getName]]
  }
}

# Write the report and the testbench table
if {[llength $unchained] > 0} {
  lappend lines "[llength $unchained] flops are on no chain, such as [lrange $unchained 0 4]"
}
set total [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
lappend lines "[llength $lengths] of $chain_count chains traced, $total flops on chains"
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Scan chains of $netlist_file"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$broken > 0 || [llength $unchained] > 0} {
  puts "FAIL: scan chains, $broken broken chains, [llength $unchained] flops off the chains"
  exit 1
}
file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $channel
puts "PASS: scan chains, table in $chains_file"
