# Velourite-LLX loading at both corners

source flow/config.tcl

# Pick the corners
# A view of the block for the chip top must come from a session with one
# corner loaded, or the fast view takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# Time the routed wires on two readings where a stage asks for both
# Sign-off extracts the DEF at each layer's default width, so it reads the
# trunk's wide wires as narrow ones; the router's own extraction takes the
# drawn width. A stage that sets readings to {signoff drawn} gets a second
# corner of each kind, named CORNER_drawn, for the router's extraction.
if {![info exists readings]} {
  set readings {signoff}
}
set timing_corners {}
foreach corner $corners {
  foreach reading $readings {
    lappend timing_corners [expr {$reading eq "signoff" ? $corner : "${corner}_$reading"}]
  }
}
define_corners {*}$timing_corners
puts "load: corners $timing_corners"

# Read the technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read each corner
# The macros have a typical view only, so the same file serves both corners.
set lib_dir $platform_dir/lib/NLDM
set corner_code [dict create slow SS fast FF]
foreach corner $timing_corners {
  set code [dict get $corner_code [lindex [split $corner _] 0]]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set rcx_rules $platform_dir/rcx_patterns.rules

# Cells that repairs may not add
# Scan flops, clock gates and latches come only from the netlist, and
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}

# Sizes for the shift-mode pads of the link and host trees, slowest first
set shift_pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Route clock nets that reach no register on M6 and M7
# That covers the trunk and the upper levels of each tree, and the estimates
# price those nets by these layers too.
set trunk_layers M6-M7

# Clock and wire estimates
# The platform prices clock wires at 51 ohm/um, where the tree runs on M5 and
# above at 19 ohm/um or less, so clock wires take M5's values.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  puts "load: $::build_dir/$name.odb"
  read_db $::build_dir/$name.odb
  read_sdc $::func_sdc
  set_wire_values
}

proc save_stage {name} {
  puts "save: $::build_dir/$name.odb and .def"
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Open a routed stage on its extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read only once the wires are annotated, in the
# order that sign-off reads them. Read before the parasitics, they chose a
# register up to 14 ps away from the mean of the extracted tree.
proc load_routed_stage {name sdc spef {drawn_spef ""}} {
  puts "load: $::build_dir/$name.odb on $spef $drawn_spef"
  read_db $::build_dir/$name.odb
  set_wire_values
  read_readings $spef $drawn_spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_readings $spef $drawn_spef
}

# Annotate the sign-off extraction, and the router's on the drawn corners
proc read_readings {spef {drawn_spef ""}} {
  read_spef $spef
  if {$drawn_spef ne ""} {
    foreach corner $::corners {
      read_spef -corner ${corner}_drawn $drawn_spef
    }
  }
}

# Worst slack over the corners of one reading
proc reading_slack {side reading} {
  set worst 1e30
  foreach corner $::corners {
    set name [expr {$reading eq "signoff" ? $corner : "${corner}_$reading"}]
    set worst [expr {min($worst, [worst_slack -$side -corner $name])}]
  }
  return $worst
}

# Reroute the nets that the router's own violations name
# An incremental route can leave a few violations where a net meets a pin
# on the east edge of a reference-queue macro, beside a supply strap.
# Rerouting those nets from fresh guides clears most of them, and a further
# pass of the router over what is left clears more. Where that is not
# enough, every net of the macro named in a violation is rerouted too, so
# that the router can reorder the wires at its pins. Each stage ends clean or
# says how many are left.
proc clear_violations {stage report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    set count [count_violations $report]
    if {$count == 0} {
      break
    }
    if {$round % 2 == 0} {
      puts "$stage: routing again over $count router violations, round $round"
      detailed_route -output_drc $report \
        -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64 -verbose 1
      continue
    }
    set names {}
    set instances {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "srcs:*" [string trim $line]]} {
        foreach source [lrange [string trim $line] 1 end] {
          if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
            lappend names [string map {\\ ""} $name]
          } elseif {[regexp {^inst:(.+)$} $source -> name]} {
            lappend instances [string map {\\ ""} $name]
          }
        }
      }
    }
    close $channel
    if {$round > 2} {
      foreach name [lsort -unique $instances] {
        set instance [$block findInst $name]
        if {$instance eq "NULL"} {
          continue
        }
        foreach term [$instance getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend names [$net getName]
          }
        }
      }
    }
    set names [lsort -unique $names]
    puts "$stage: rerouting [llength $names] nets of $count router violations, round $round"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report \
      -bottom_routing_layer M2 -top_routing_layer M7 \
      -droute_end_iter 64 -verbose 1
  }
  count_violations $report
}

# Re-read the constraints behind a built tree
# The port budgets follow the mean arrival at the port registers, which the
# SDC takes from the tree once clock_tree_built is set.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
}

# Print the worst slacks of each corner
proc report_corner_slacks {stage} {
  foreach corner $::timing_corners {
    puts [format "%s: %-4s setup %8.1f ps, hold %6.1f ps, setup tns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
  }
}

# Clock tree walks
proc is_clock_buffer {cell} {
  regexp {^(BUF|CKINV|INV|HB)} [get_property $cell ref_name]
}

proc driven_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# Tell a clock gate below a regional gate by its clock pin
# Release 1.3 gates memory ports and register banks inside the regions.
proc is_inner_gate_clock {pin} {
  expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
    && [get_property $pin lib_pin_name] eq "CLK"}
}

# Return the sink pins below a clock net, through the buffers of its tree
# and the clock gates inside it
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_clock_buffer $cell] || [is_inner_gate_clock $pin]} {
        lappend queue [driven_net $cell]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the nets of a tree that drive sinks directly
proc tree_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set drives_sink 0
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_clock_buffer $cell]} {
        lappend queue [driven_net $cell]
      } else {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Split sink pins into register pins and macro pins
proc split_sinks {pins} {
  set registers {}
  set macros {}
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  list $registers $macros
}

proc gate_output_net {region} {
  driven_net [get_cells u_gate_${region}.u_icg]
}

proc arrival_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    return {0 0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  list [llength $late] [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# Write the trunk and tree figures
# Late figures are the slow corner with the late derate, early ones the fast
# corner with the early derate.
proc report_clock_structure {path} {
  set regions {gen tx rx fifo ctrl}
  set out [open $path w]
  puts $out [format "%-8s %10s %10s" tap late_ps early_ps]
  set tap_late {}
  set tap_early {}
  foreach region $regions {
    set pin [get_pins u_gate_${region}.u_icg/CLK]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend tap_late $late
    lappend tap_early $early
    puts $out [format "%-8s %10.1f %10.1f" $region $late $early]
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]
  set tap_spread_early [expr {[tcl::mathfunc::max {*}$tap_early] - [tcl::mathfunc::min {*}$tap_early]}]
  puts $out [format "tap spread late %.1f ps, early %.1f ps" $tap_spread $tap_spread_early]
  puts $out ""
  puts $out [format "%-8s %6s %9s %9s %9s %9s %9s" tree sinks min_ps mean_ps max_ps spread_ps early_ps]
  set all_late {}
  set trees {}
  foreach region $regions {
    lappend trees $region [gate_output_net $region]
  }
  set free_buffer [get_cells -quiet u_trunk_free]
  if {[llength $free_buffer] > 0} {
    lappend trees free [driven_net $free_buffer]
  }
  foreach {name net} $trees {
    lassign [split_sinks [tree_sinks $net]] registers macros
    foreach kind {registers macros} label [list $name "$name.mac"] {
      lassign [arrival_figures [set $kind]] count low mean high early
      if {$count == 0} {
        continue
      }
      puts $out [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}] $early]
      lappend all_late $low $high
    }
  }
  set insertion [tcl::mathfunc::max {*}$all_late]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
  puts $out [format "core_clk insertion %.1f ps, spread %.1f ps over all sinks" $insertion $spread]
  foreach clock_name {lnk hst} {
    set net [driven_net [get_cells u_${clock_name}_clock_mux.u_mux]]
    lassign [split_sinks [tree_sinks $net]] registers macros
    foreach kind {registers macros} label [list $clock_name "$clock_name.mac"] {
      lassign [arrival_figures [set $kind]] count low mean high early
      if {$count > 0} {
        puts $out [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}] $early]
      }
    }
  }
  close $out
  puts [format "clocks: tap spread %.1f ps late, %.1f ps early; insertion %.1f ps, spread %.1f ps" \
    $tap_spread $tap_spread_early $insertion $spread]
}

# Count the violations in a router report
proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}
