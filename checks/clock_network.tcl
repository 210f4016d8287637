# Clock network of the layout checks

source [file join [file dirname [info script]] kit.tcl]

set region_gates {
  gen  u_gate_gen.u_icg
  tx   u_gate_tx.u_icg
  rx   u_gate_rx.u_icg
  fifo u_gate_fifo.u_icg
  ctrl u_gate_ctrl.u_icg
}
set core_root u_core_clock_mux.u_mux
set gated_share_limit 0.85

# A net that still drives this many clock pins has no tree under it.
set untreed_fanout 64

# Load the layout, one corner and one mode
proc load_layout {def_file sdc_file corner spef_file work_dir} {
  puts "layout: reading $def_file at corner $corner"
  read_kit_lefs
  read_kit_liberty $corner
  read_def [check_file $def_file]
  if {[ord::get_db_block] eq "NULL"} {
    check_abort "no design in $def_file"
  }

  source $::platform_dir/setRC.tcl

  # Annotate parasitics
  # The constraints come after them, as sign-off reads them, because the
  # port budgets take the register nearest the mean clock arrival.
  set annotated ""
  if {$spef_file ne ""} {
    puts "layout: reading parasitics from $spef_file"
    set annotated [check_file $spef_file]
    read_spef $annotated
    set ::parasitics "read from $spef_file"
  } elseif {[routed_net_count] > 0} {
    puts "layout: extracting parasitics from the routed wires"
    file mkdir $work_dir
    set annotated [file join $work_dir extracted_$corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [check_file $::platform_dir/rcx_patterns.rules]
    write_spef $annotated
    read_spef $annotated
    set ::parasitics "extracted from the routed wires"
  }

  # Time the tree as built
  set ::clock_tree_built 1
  puts "layout: reading $sdc_file"
  read_sdc [check_file $sdc_file]
  if {[llength [all_clocks]] == 0} {
    check_abort "$sdc_file defines no clock"
  }
  if {$annotated ne ""} {
    read_spef $annotated
  } else {
    puts "layout: no routing, estimating parasitics from placement"
    estimate_parasitics -placement
    set ::parasitics "estimated from placement (figures are estimates)"
  }
}

# Count nets that carry routed wires
proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Find the one output pin of an instance on a net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Tell whether a master passes the clock through unchanged
proc is_tree_cell {master} {
  if {[$master isBlock] || [$master isSequential]} {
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
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Walk the core clock from its root mux to every sink
# Fills ::taps (region -> gate CLK pin), ::sinks (list of pin, region, kind),
# ::tree_cells and ::other_loads, and returns the largest clock pin fanout.
proc trace_core_clock {} {
  set block [ord::get_db_block]
  set gate_regions {}
  foreach {region gate} $::region_gates {
    if {[$block findInst $gate] eq "NULL"} {
      check_abort "no regional gate $gate in the layout"
    }
    dict set gate_regions $gate $region
  }
  set root [$block findInst $::core_root]
  if {$root eq "NULL"} {
    check_abort "no core clock root $::core_root in the layout"
  }
  set root_net [output_net $root]
  if {$root_net eq "NULL"} {
    check_abort "the core clock root drives nothing"
  }

  set ::taps {}
  set ::sinks {}
  set ::tree_cells 0
  set ::other_loads {}
  set ::inner_gates {}
  set largest_fanout 0
  set pending [list [list $root_net trunk]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net region
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clock_pins 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ::other_loads "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      set pin_name "$name/[[$iterm getMTerm] getName]"
      if {[dict exists $gate_regions $name]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend ::other_loads $pin_name
          continue
        }
        if {$region ne "trunk"} {
          check_abort "gate $name sits behind the $region gate"
        }
        set gate_region [dict get $gate_regions $name]
        dict set ::taps $gate_region $pin_name
        set gated_net [output_net $inst]
        if {$gated_net ne "NULL"} {
          lappend pending [list $gated_net $gate_region]
        }
        incr clock_pins
      } elseif {[$master isBlock]} {
        lappend ::sinks [list $pin_name $region macro]
        incr clock_pins
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          lappend ::other_loads $pin_name
          continue
        }
        if {[string match ICG* [$master getName]]} {
          if {$region eq "trunk" || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend ::other_loads "$pin_name (extra gate)"
            continue
          }
          lappend ::inner_gates $name
          incr clock_pins
          set gated_net [output_net $inst]
          if {$gated_net ne "NULL"} {
            lappend pending [list $gated_net $region]
          }
          continue
        }
        lappend ::sinks [list $pin_name $region flop]
        incr clock_pins
      } elseif {[is_tree_cell $master]} {
        incr ::tree_cells
        incr clock_pins
        set next_net [output_net $inst]
        if {$next_net ne "NULL"} {
          lappend pending [list $next_net $region]
        }
      } else {
        lappend ::other_loads $pin_name
      }
    }
    set largest_fanout [expr {max($largest_fanout, $clock_pins)}]
  }

  foreach {region gate} $::region_gates {
    if {![dict exists $::taps $region]} {
      check_abort "the core clock does not reach $gate"
    }
  }
  if {[llength $::sinks] == 0} {
    check_abort "the core clock reaches no flop or macro"
  }
  puts "clock network: [llength $::sinks] sinks, $::tree_cells tree cells, [llength $::inner_gates] gates inside regions, largest fanout $largest_fanout"
  return $largest_fanout
}

# List the gates inside regions whose test enable is not scan_en
# The test enable may reach scan_en through the buffers of its tree.
proc gates_off_scan_enable {} {
  set off {}
  foreach name $::inner_gates {
    set net [[[ord::get_db_block] findInst $name] findITerm SE]
    set net [$net getNet]
    set reached 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_tree_cell [$driver getMaster]]} {
        break
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      set net $input
      if {$net eq ""} {
        break
      }
    }
    if {!$reached} {
      lappend off $name
    }
  }
  return $off
}

# Share of core clock flops behind a regional gate
proc gated_share {} {
  set gated 0
  set flops 0
  foreach sink $::sinks {
    lassign $sink pin region kind
    if {$kind ne "flop"} {
      continue
    }
    incr flops
    if {$region ne "trunk"} {
      incr gated
    }
  }
  if {$flops == 0} {
    check_abort "the core clock reaches no flop"
  }
  return [list $gated $flops [expr {double($gated) / $flops}]]
}

# Read the rising clock arrival at a pin, late or early, or nothing
proc clock_arrival {pin_name which} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    check_abort "the timer does not know $pin_name"
  }
  set arrival [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# Write lines to a report and the log
proc write_report {report_file lines} {
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "report: written to $report_file"
}
