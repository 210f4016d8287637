# Velourite-LLX scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock roots of the three domains
set domain_roots {u_core_clock_mux.u_mux core u_lnk_clock_mux.u_mux lnk u_hst_clock_mux.u_mux hst}

# Trace a clock pin back through gates and buffers to its root mux
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $::domain_roots $name]} {
      return [dict get $::domain_roots $name]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect scan flops by domain
set flops {core {} lnk {} hst {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan stitch: no clock domain for [$inst getName]"
  }
  dict lappend flops $domain $inst
}
set total 0
dict for {domain list} $flops {
  puts "scan stitch: $domain domain, [llength $list] flops"
  incr total [llength $list]
}

# Share the chains so that the longest is as short as it can be
set shares {}
set given 0
dict for {domain list} $flops {
  set chains [expr {[llength $list] > 0 ? 1 : 0}]
  dict set shares $domain $chains
  incr given $chains
}
while {$given < $scan_chains} {
  set longest ""
  set longest_length 0
  dict for {domain list} $flops {
    set chains [dict get $shares $domain]
    if {$chains == 0} {
      continue
    }
    set length [expr {double([llength $list]) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}

# Keep each synchronizer's second stage right after its first
# A first stage then drives nothing but its own second stage, scan path
# included, and no chain can end on it.
proc chain_units {insts} {
  set by_name {}
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set followers {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string first stage1 $name] < 0} {
      continue
    }
    set partner [string map {stage1 stage2} $name]
    if {[dict exists $by_name $partner]} {
      dict set followers $name [dict get $by_name $partner]
    }
  }
  set taken {}
  dict for {name partner} $followers {
    dict set taken [$partner getName] 1
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $followers $name]} {
      lappend unit [dict get $followers $name]
    }
    lappend units [list $x $y $unit]
  }
  return $units
}

# Cut each domain into vertical strips, one a chain, and run each strip in
# a serpentine of bands 10 um tall
set chains {}
set band_height [expr {round(10.0 * $dbu)}]
dict for {domain list} $flops {
  set chain_count [dict get $shares $domain]
  if {$chain_count == 0} {
    continue
  }
  set units [lsort -integer -index 0 [chain_units $list]]
  set flop_count [llength $list]
  set target [expr {double($flop_count) / $chain_count}]
  set strip {}
  set flops_taken 0
  set strips {}
  foreach unit $units {
    lappend strip $unit
    incr flops_taken [llength [lindex $unit 2]]
    if {$flops_taken >= $target * ([llength $strips] + 1) - 0.5 && [llength $strips] < $chain_count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  foreach strip $strips {
    set bands {}
    foreach unit $strip {
      dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set band_units [lsort -integer -index 0 [dict get $bands $band]]
      if {!$forward} {
        set band_units [lreverse $band_units]
      }
      set forward [expr {!$forward}]
      foreach unit $band_units {
        lappend order {*}[lindex $unit 2]
      }
    }
    lappend chains [list $domain $order]
  }
}

# Find or make the net on a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set index 0
set lengths {}
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # Gate the last output with scan_mode
  # scan_out would otherwise show the last flop of its chain in functional
  # mode too, and a flop without reset leaves the port unknown after reset.
  # The gate holds it at 0 unless scan_mode is 1.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "u_scan_out_gate_$index"]
  lassign [[lindex $order end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set previous [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $previous

  # Hand the gated output to the scan_out driver in place of its tie
  set out_net [port_net "scan_out\[$index\]"]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq ""} {
    odb::dbNet_destroy $out_net
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  } else {
    set driver_input [$out_driver findITerm A]
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths [llength $order]
  puts "scan stitch: chain $index, $domain domain, [llength $order] flops"
  incr index
}
puts "scan stitch: $index chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Join the scan_out gates to the supplies
global_connect
