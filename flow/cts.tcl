# Velourite-LLX clock trunk and trees

source flow/open_corners.tcl
load_stage placed

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions {gen tx rx fifo ctrl}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc move_cell {cell x y} {
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc cell_location {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  list [microns $x] [microns $y]
}

proc sink_centroid {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [cell_location [get_cells -of_objects $pin]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $pins]
  list [expr {$x_sum / $count}] [expr {$y_sum / $count}]
}

# Give an inserted buffer a plain name
proc name_buffer {buffer inst_name} {
  [sta::sta_to_db_inst $buffer] rename $inst_name
}

# Place each regional gate at the centre of its sinks
# The enable flop and any buffer between it and the gate move along, so that
# the enable path stays a short wire.
set taps [dict create]
foreach region $regions {
  set gate [get_cells u_gate_${region}.u_icg]
  set sinks [tree_sinks [gate_output_net $region]]
  lassign [sink_centroid $sinks] x y
  move_cell $gate $x $y
  dict set taps $region [list $x $y]

  set enable_net [get_nets -of_objects [get_pins u_gate_${region}.u_icg/ENA]]
  for {set step 0} {$step < 4} {incr step} {
    set driver [get_pins -quiet -of_objects $enable_net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    set buffer [is_clock_buffer $driver_cell]
    if {!$buffer && ![regexp {^(SDF|DFF)} [get_property $driver_cell ref_name]]} {
      break
    }
    move_cell $driver_cell [expr {$x + 1.0 + $step}] $y
    if {!$buffer} {
      break
    }
    set enable_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  }
  puts [format "cts: %s tap at %.1f %.1f for %d sinks" $region $x $y [llength $sinks]]
}

# Put each memory port's clock gate beside its macro clock pin
# Left to the placer, these gates sat near scan_en and their enables, up to
# 80 um from the macro, and the gated wire slowed the macro clock edge to 200
# ps.
# The RTL's ICGx2 took 85 ps and gave a 150 ps edge into a macro clock pin
# at the slow corner, so each gate takes a stronger size.
set memory_gate_cell ICGx5_ASAP7_75t_L
set memory_gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {[string match u_gate_* [get_full_name $gate]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [driven_net $gate] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set macro [sta::sta_to_db_inst [get_cells -of_objects $loads]]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin_box [[$macro findITerm [get_property $loads lib_pin_name]] getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set gate_x [expr {[microns [$macro_box xMin]] - 3.0}]
  } else {
    set gate_x [expr {[microns [$macro_box xMax]] + 1.5}]
  }
  move_cell $gate $gate_x $pin_y
  [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $memory_gate_cell]
  incr memory_gates
}
puts "cts: $memory_gates memory clock gates beside their macro pins"

# Put the hub in the corridor at the mean height of the taps
set root_mux [get_cells u_core_clock_mux.u_mux]
set root_pin [[$block findBTerm core_clk] getBBox]
set corridor_x [microns [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]]
set hub_y 0.0
foreach region $regions {
  set hub_y [expr {$hub_y + [lindex [dict get $taps $region] 1]}]
}
set hub_y [expr {$hub_y / [llength $regions]}]
set hub [list $corridor_x $hub_y]
puts [format "cts: hub at %.1f %.1f" $corridor_x $hub_y]

# Build the trunk
# Trunk and tree buffers are SLVT, which takes about 40 ps off the insertion
# for a few hundred cells. The root buffer sits under the mux and drives the
# corridor. At the hub one buffer drives each tap and one the ungated branch,
# so each tap can be sized alone to even out the arrivals.
set trunk_cell BUFx16f_ASAP7_75t_SL
lassign [cell_location $root_mux] mux_x mux_y
set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_full_name [driven_net $root_mux]] \
  -location [list $mux_x [expr {$mux_y - 2.0}]] \
  -buffer_name u_trunk_root -net_name trunk_root]
name_buffer $buffer u_trunk_root

# Repeat the corridor halfway to the hub
set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_full_name [driven_net [get_cells u_trunk_root]]] \
  -location [list $corridor_x [expr {($mux_y + $hub_y) / 2.0}]] \
  -buffer_name u_trunk_corridor -net_name trunk_corridor]
name_buffer $buffer u_trunk_corridor

foreach region $regions {
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins u_gate_${region}.u_icg/CLK] \
    -location $hub -buffer_name u_trunk_$region -net_name trunk_$region]
  name_buffer $buffer u_trunk_$region
}

set free_sinks {}
foreach pin [get_pins -of_objects [driven_net [get_cells u_trunk_corridor]] -filter "direction == input"] {
  if {![string match u_trunk_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend free_sinks $pin
  }
}
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $free_sinks \
  -location $hub -buffer_name u_trunk_free -net_name trunk_free]
name_buffer $buffer u_trunk_free
puts "cts: ungated branch with [llength $free_sinks] sinks"

# Name each trunk net after its driver
set trunk_buffers [concat u_trunk_root u_trunk_corridor [lmap region $regions {string cat u_trunk_ $region}] u_trunk_free]
foreach name $trunk_buffers {
  [sta::sta_to_db_net [driven_net [get_cells $name]]] rename [string range $name 2 end]
}

# Give the trunk a wide, double-spaced rule
# The kit's width table on M6 and M7 allows 0.032 um and then 0.16 um, so no
# wire of exactly double width exists there. The trunk takes 0.16 um, the
# least width at or above double, with twice the 0.072 um spacing that a
# wire that wide needs. Below M6, where the trunk only reaches its pins, it
# keeps the least width at twice the spacing. Against double spacing alone,
# this took the routed tap spread from 9.9 to 6.0 ps and the insertion from
# 310.9 to 304.2 ps, with no router violation.
create_ndr -name trunk_rule -spacing {M2:M3 0.036 M4:M5 0.048 M6:M7 0.144} -width {M6:M7 0.16}
set trunk_nets [lmap name [lrange $trunk_buffers 0 end-1] {driven_net [get_cells $name]}]
foreach net $trunk_nets {
  assign_ndr -ndr trunk_rule -net [get_full_name $net]
  [sta::sta_to_db_net $net] setSigType CLOCK
}
detailed_placement

# Time the trunk with propagated clocks
read_constraints_after_tree

# Roots of the trees below the trunk
set tree_roots [dict create]
foreach region $regions {
  dict set tree_roots $region [gate_output_net $region]
}
dict set tree_roots free [driven_net [get_cells u_trunk_free]]
dict set tree_roots lnk [driven_net [get_cells u_lnk_clock_mux.u_mux]]
dict set tree_roots hst [driven_net [get_cells u_hst_clock_mux.u_mux]]

# Build the regional, ungated, link and host trees
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_net_names {}
dict for {tree net} $tree_roots {
  lappend tree_net_names [get_full_name $net]
}
clock_tree_synthesis -clk_nets $tree_net_names \
  -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -max_skew 25 -max_sink_slew 75

# Even out the tap arrivals
# Each tap buffer takes the size whose arrival comes nearest a point 8 ps
# ahead of the latest tap, which keeps the spread near 10 ps with the taps as
# early as they can be. The sizes load the corridor net too, so the choice is
# made twice. Weaker sizes are left out, since their slow edges also slow the
# gates.
set tap_sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f}
proc tap_arrival {region} {
  get_property [get_pins u_gate_${region}.u_icg/CLK] arrival_max_rise
}
proc size_tap {region size} {
  set inst [sta::sta_to_db_inst [get_cells u_trunk_$region]]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}

foreach region $regions {
  size_tap $region [lindex $tap_sizes 0]
}
estimate_parasitics -placement
set latest_region [lindex $regions 0]
foreach region $regions {
  if {[tap_arrival $region] > [tap_arrival $latest_region]} {
    set latest_region $region
  }
}
foreach pass {1 2} {
  set target_tap [expr {[tap_arrival $latest_region] - 8.0}]
  foreach region $regions {
    if {$region eq $latest_region} {
      continue
    }
    set best_size [lindex $tap_sizes 0]
    set best_error 1e9
    foreach size $tap_sizes {
      size_tap $region $size
      estimate_parasitics -placement
      set error [expr {abs([tap_arrival $region] - $target_tap)}]
      if {$error < $best_error} {
        set best_error $error
        set best_size $size
      }
    }
    size_tap $region $best_size
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
foreach region $regions {
  puts [format "cts: %s tap %s, %.1f ps" $region [get_property [get_cells u_trunk_$region] ref_name] [tap_arrival $region]]
}

# Keep the trunk as built
# The ungated branch buffer stays free until its tree is padded.
set_dont_touch [get_cells -filter "name != u_trunk_free" u_trunk_*]
foreach net $trunk_nets {
  set_dont_touch $net
}

# Pad the earlier trees to the latest regional tree
# Pads go between the gate and the tree, and between the ungated branch
# buffer and its tree, so the tap arrivals stay as they are.
# Each pad adds about 25 ps, so a tree within 13 ps of the target gets none.
set pad_cell BUFx4_ASAP7_75t_L
proc tree_mean {net} {
  lindex [arrival_figures [tree_sinks $net]] 2
}
proc pad_tree {name net location} {
  set pad_count [llength [get_cells -quiet u_pad_${name}_*]]
  set buffer [insert_buffer -buffer_cell $::pad_cell -net [get_full_name $net] -location $location \
    -buffer_name u_pad_${name}_$pad_count -net_name pad_${name}_$pad_count]
  name_buffer $buffer u_pad_${name}_$pad_count
}

# Give a pad that overshoots a faster cell
proc trim_pad {name driver target} {
  set last [expr {[llength [get_cells u_pad_${name}_*]] - 1}]
  set pad [sta::sta_to_db_inst [get_cells u_pad_${name}_$last]]
  set best [[$pad getMaster] getName]
  set best_error 1e9
  foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
    $pad swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([tree_mean [driven_net $driver]] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $size
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
}

estimate_parasitics -placement
set target 0.0
foreach region $regions {
  set target [expr {max($target, [tree_mean [gate_output_net $region]])}]
}
puts [format "cts: latest regional tree %.1f ps" $target]

set padded [concat $regions free]
foreach name $padded {
  for {set pad 0} {$pad < 8} {incr pad} {
    if {$name eq "free"} {
      set driver [get_cells u_trunk_free]
    } else {
      set driver [get_cells u_gate_${name}.u_icg]
    }
    set net [driven_net $driver]
    set mean [tree_mean $net]
    if {$target - $mean < 13.0} {
      break
    }
    pad_tree $name $net [cell_location $driver]
    estimate_parasitics -placement
    if {[tree_mean [driven_net $driver]] > $target + 5.0} {
      trim_pad $name $driver $target
      break
    }
  }
  puts [format "cts: %s tree %.1f ps after %d pads" $name [tree_mean [driven_net $driver]] $pad]
}
set_dont_touch [get_cells -quiet u_pad_*]
set_dont_touch [get_cells u_trunk_free]

# Balance the link and host trees to the core trees in shift mode
# In shift mode scan_clk reaches every tree through the three clock muxes.
# The host and link trees are shallower than the trunk and its regional trees,
# so their flops would clock about 85 ps early, which breaks hold on the
# functional paths between domains and the port window. Pads on the scan_clk
# input of their muxes delay them in shift mode only, up to the core trees;
# what one leaf misses against another is left to the hold repair of the ECO,
# which times both modes. A probe clock on
# scan_clk gives the arrival at each mux's scan input; the arrival below each
# mux is the same in both modes.
create_clock -name shift_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
estimate_parasitics -placement
proc mux_pin_arrival {mux pin} {
  get_property [get_pins u_${mux}_clock_mux.u_mux/$pin] arrival_max_rise
}
proc shift_tree_mean {mux} {
  set root [driven_net [get_cells u_${mux}_clock_mux.u_mux]]
  if {$mux eq "core"} {
    set below [expr {$::target - [mux_pin_arrival core Y]}]
  } else {
    set below [expr {[tree_mean $root] - [mux_pin_arrival $mux Y]}]
  }
  expr {[mux_pin_arrival $mux B1] + $below}
}
set shift_target [shift_tree_mean core]
puts [format "cts: shift-mode core trees %.1f ps" $shift_target]
# Pad each tree up to the core trees, never past them
# In shift mode every port counts from the mean of all scan_clk registers,
# which the core trees set. Their trunk reads up to 19 ps faster on the drawn
# wire width than on the sign-off extraction, while these trees have no trunk,
# so a tree later than the core trees misses hold at its inputs on the drawn
# reading. A pad that would pass the core trees takes the slowest size that
# stays short of them, or goes again if none does, and the earlier pads then
# take the slowest sizes that stay short.
proc fit_shift_pad {mux pad_name} {
  set pad [sta::sta_to_db_inst [get_cells $pad_name]]
  set best ""
  set best_mean -1e9
  foreach size $::shift_pad_sizes {
    $pad swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set mean [shift_tree_mean $mux]
    if {$mean <= $::shift_target && $mean > $best_mean} {
      set best_mean $mean
      set best $size
    }
  }
  if {$best eq ""} {
    $pad swapMaster [[ord::get_db] findMaster $::pad_cell]
    return 0
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return 1
}
foreach mux {lnk hst} {
  set mux_cell [get_cells u_${mux}_clock_mux.u_mux]
  set pads {}
  for {set pad 0} {$pad < 10} {incr pad} {
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins u_${mux}_clock_mux.u_mux/B1] \
      -location [cell_location $mux_cell] -buffer_name u_shift_pad_${mux}_$pad -net_name shift_pad_${mux}_$pad]
    name_buffer $buffer u_shift_pad_${mux}_$pad
    estimate_parasitics -placement
    if {[shift_tree_mean $mux] <= $shift_target} {
      lappend pads u_shift_pad_${mux}_$pad
      continue
    }
    if {[fit_shift_pad $mux u_shift_pad_${mux}_$pad]} {
      lappend pads u_shift_pad_${mux}_$pad
    } else {
      remove_buffers [get_cells u_shift_pad_${mux}_$pad]
      estimate_parasitics -placement
    }
    break
  }
  foreach pad_name [lreverse $pads] {
    fit_shift_pad $mux $pad_name
  }
  puts [format "cts: shift-mode %s tree %.1f ps after %d pads" $mux [shift_tree_mean $mux] [llength $pads]]
}
set_dont_touch [get_cells -quiet u_shift_pad_*]
delete_clock [get_clocks shift_probe]

detailed_placement
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_structure $build_dir/reports/cts_clocks_built.rpt

# Repair timing behind the tree
read_constraints_after_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts

# Report
report_clock_structure $build_dir/reports/cts_clocks.rpt
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_corner_slacks cts
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build_dir/reports/cts_hold.rpt
report_design_area
puts "cts: reports in $build_dir/reports"
