# Velourite-LLX shift-mode hold repair on the routed database

# In shift mode scan_clk reaches every tree, so the paths between the core,
# link and host domains, which the functional mode bounds as crossings, get
# hold checks. The trees are matched in shift mode by the pads of the tree
# stage; what one leaf misses against another is repaired here, in a session
# with the shift constraints alone, since the port budgets follow the mean
# clock arrival of the mode that is loaded. The functional mode is timed again
# at the finish stage.

set readings {signoff drawn}
source flow/open_corners.tcl
load_routed_stage eco $shift_sdc $build_dir/eco_def.spef $build_dir/eco.spef

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

# Free the delay cells for hold repair
# The platform's *xp* pattern bars them with the weak logic cells, yet they
# give more delay for their area than any buffer, and the outline has little
# room left for hold repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set report_dir $build_dir/reports
file mkdir $report_dir

set hold_before [worst_slack -min]
puts [format "eco shift: before, hold %.1f ps on the sign-off reading, %.1f ps drawn" \
  [reading_slack min signoff] [reading_slack min drawn]]
report_corner_slacks "eco shift before"

# Mean shift-mode arrival of some sinks at one corner, midway early to late
proc corner_mean {pins corner} {
  set head "(scan_clk ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco shift: no scan_clk arrival at [llength $pins] sinks"
  }
  expr {$sum / $count}
}

# Take every step-th pin of a list
proc sample_pins {pins step} {
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

# Balance the link and host trees between the two readings of the core trees
# Every port counts from the mean of all scan_clk registers, which the core
# trees set, and their trunk reads about 17 ps later at FF on sign-off's
# extraction than at the drawn width, while the link and host trees have no
# trunk. A tree that clocks late misses hold at its inputs on the drawn
# reading, and one that clocks early misses it at its outputs on sign-off's.
# The tree stage pads them on estimates; here each shift pad takes the size
# that leaves the least hold to repair at the tree's ports, at FF on the
# routed wires of both readings.
proc shift_tree_sinks {mux} {
  lindex [split_sinks [tree_sinks [driven_net [get_cells u_${mux}_clock_mux.u_mux]]]] 0
}
# Sum what the ports miss of their hold targets
# An input misses hold on the drawn reading first and an output on
# sign-off's, so each is held to the target of that reading.
proc port_deficit {ports} {
  set deficit 0.0
  foreach port $ports {
    set slack [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
      set target $::drawn_hold_target
    } else {
      set target $::hold_target
    }
    if {abs($slack) < 1e20 && $slack < $target} {
      set deficit [expr {$deficit + $target - $slack}]
    }
  }
  return $deficit
}
proc balance_shift_trees {} {
  set core_pins {}
  foreach region {gen tx rx fifo ctrl} {
    lappend core_pins {*}[lindex [split_sinks [tree_sinks [gate_output_net $region]]] 0]
  }
  set core_pins [sample_pins $core_pins 40]
  puts [format "eco shift: core trees at FF %.1f ps on the sign-off reading, %.1f ps drawn" \
    [corner_mean $core_pins fast] [corner_mean $core_pins fast_drawn]]
  foreach mux {lnk hst} {
    set pins [sample_pins [shift_tree_sinks $mux] 20]
    set ports [get_ports ${mux}_*]
    set deficit [port_deficit $ports]
    puts [format "eco shift: %s tree at FF %.1f ps, %.0f ps of hold to repair at its ports" \
      $mux [corner_mean $pins fast] $deficit]
    foreach pad_name [lsort -dictionary [lmap cell [get_cells u_shift_pad_${mux}_*] {get_full_name $cell}]] {
      set pad [sta::sta_to_db_inst [get_cells $pad_name]]
      $pad setDoNotTouch 0
      set best [[$pad getMaster] getName]
      foreach size $::shift_pad_sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        set trial [port_deficit $ports]
        if {$trial < $deficit} {
          set deficit $trial
          set best $size
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $best]
      $pad setDoNotTouch 1
    }
    puts [format "eco shift: %s tree at FF %.1f ps after sizing its pads, %.0f ps of hold to repair at its ports" \
      $mux [corner_mean $pins fast] [port_deficit $ports]]
  }
}

# Repair hold on each reading in turn
# Sign-off's reading keeps the functional ECO's 6 ps in hand. The drawn
# reading only has to stay clear of zero, and 6 ps there too took about a
# thousand more buffers than the outline has room for, so it keeps 1 ps.
# The first repair sees sign-off's extraction at every corner; the second
# puts the router's back on the drawn corners, where the nets that the
# first repair split keep their old wires, and adds what those corners lack.
set hold_target 6.0
set drawn_hold_target 1.0
global_route -start_incremental
balance_shift_trees
puts [format "eco shift: balanced, hold %.1f ps on the sign-off reading, %.1f ps drawn" \
  [reading_slack min signoff] [reading_slack min drawn]]
foreach corner $corners {
  read_spef -corner ${corner}_drawn $build_dir/eco_def.spef
}
if {[worst_slack -min] < $hold_target} {
  repair_timing -hold -hold_margin $hold_target
}
foreach corner $corners {
  read_spef -corner ${corner}_drawn $build_dir/eco.spef
}
puts [format "eco shift: repaired on the sign-off reading, hold %.1f ps, %.1f ps drawn" \
  [reading_slack min signoff] [reading_slack min drawn]]
if {[worst_slack -min] < $drawn_hold_target} {
  repair_timing -hold -hold_margin $drawn_hold_target
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_shift_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
puts "eco shift: [clear_violations "eco shift" $report_dir/eco_shift_drc.rpt] router violations"

save_stage eco_shift

# Time again on the router's extraction
# This is a quick look only. The final timing reads both extractions of the
# final layout.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/eco_shift.spef
foreach corner $corners {
  read_spef -corner ${corner}_drawn $build_dir/eco_shift.spef
}
puts [format "eco shift: after, on the router's extraction, hold %.1f ps (before %.1f)" [reading_slack min drawn] $hold_before]
report_corner_slacks "eco shift"
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_shift_hold.rpt
puts "eco shift: reports in $report_dir"
