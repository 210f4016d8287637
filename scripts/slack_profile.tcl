# Slack profile of a routed layout

source [file join [file dirname [info script]] .. checks clock_network.tcl]

set def_file [check_input PROFILE_DEF]
set spef_file [check_input PROFILE_SPEF]
set sdc_file [check_input PROFILE_SDC]
set mode [check_input PROFILE_MODE]
set corner [check_input PROFILE_CORNER]
set table_file [check_input PROFILE_TABLE]
set worst_count [check_input PROFILE_WORST 20]
set started [clock milliseconds]

# Load the layout as the project's checks do
load_layout $def_file $sdc_file $corner [check_file $spef_file] [file dirname $table_file]
set loaded [clock milliseconds]

set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20} {
  check_abort "no constrained setup path in mode $mode, corner $corner"
}

# Convert a time of the timer to ps text
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Name the cell of a pin, or port for a top-level port
proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# Write one line per path end
proc write_ends {channel check path_ends} {
  foreach path_end $path_ends {
    set end_pin [$path_end pin]
    set start_pin [$path_end startpoint]
    puts $channel [join [list $check [ps [$path_end slack]] \
      [get_full_name $end_pin] [pin_master $end_pin] \
      [get_full_name $start_pin] [pin_master $start_pin] \
      [$path_end path_group_name] [$path_end check_role] [$path_end is_path_delay]] \t]
  }
}

# Find the clock pin of a register or macro that the named clock reaches
proc launch_clock_pin {cell clock_name} {
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  foreach pin $clock_pins {
    if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      return $pin
    }
  }
  return [lindex $clock_pins 0]
}

# Break a setup path into cells and wires
# The launch clock latency is the arrival at the register's clock pin, and
# the launch edge is taken as the last edge of the launch clock before the
# data leaves the register. Max-delay paths here ignore clock latency, so
# they get no latency figures.
proc write_path {channel rank path_end} {
  set points [$path_end points]
  set previous [[lindex $points 0] arrival]
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  set logic_cells 0
  set masters {}
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set cell_delay [expr {$cell_delay + $delay}]
      set cell [$pin instance]
      lappend masters [get_property $cell ref_name]
      incr cells
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        incr logic_cells
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
  }

  # Add the launch delay of the register and the clock latencies
  set start_pin [$path_end startpoint]
  set launch_latency ""
  set capture_latency ""
  set pessimism ""
  set launch_delay 0.0
  set first [lindex $points 0]
  set source_clock [$path_end source_clk]
  set clock_pin ""
  if {![$start_pin is_top_level_port] && $source_clock ne "NULL"} {
    set clock_pin [launch_clock_pin [$start_pin instance] [get_name $source_clock]]
  }
  if {$clock_pin ne ""} {
    lassign [$source_clock waveform] rise_time fall_time
    set period [$source_clock period]
    set edge_offset $rise_time
    set arrival [get_property $clock_pin arrival_max_rise]
    # Take the falling edge where the path tag names it
    if {[regexp {\S+ v crpr_pin} [$first tag]]} {
      set edge_offset $fall_time
      set arrival [get_property $clock_pin arrival_max_fall]
    }
    set latency [expr {[sta::time_ui_sta $arrival] - $edge_offset}]
    if {[$path_end is_path_delay]} {
      set launch_delay [$first arrival]
    } else {
      set launch_latency [ps $latency]
      set edges [expr {floor(([$first arrival] - $edge_offset - $latency) / $period)}]
      set launch_delay [expr {[$first arrival] - $edge_offset - $edges * $period - $latency}]
      set target_edge [$path_end target_clk_edge]
      if {$target_edge ne "NULL"} {
        set capture_latency [ps [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]]
        set pessimism [ps [$path_end crpr]]
      }
    }
    set cell_delay [expr {$cell_delay + $launch_delay}]
  }
  puts $channel [join [list path $rank [ps [$path_end slack]] \
    [get_full_name [$path_end pin]] [pin_master [$path_end pin]] \
    [get_full_name $start_pin] [pin_master $start_pin] \
    [$path_end path_group_name] [$path_end is_path_delay] \
    $cells $logic_cells [join $masters ,] \
    [ps $cell_delay] [ps $wire_delay] [ps $launch_delay] \
    $launch_latency $capture_latency $pessimism] \t]
}

# Strip bit indices so that the bits of one bus count once
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join [list run $mode $corner $def_file $spef_file $sdc_file $::parasitics] \t]
foreach clock [all_clocks] {
  puts $channel [join [list clock [get_name $clock] [ps [$clock period]]] \t]
}

# Collect the worst setup path of every endpoint
# A group holds at most one path per endpoint, so the endpoint count bounds it.
set group_count [expr {[sta::endpoint_count] + 1}]
puts "profile: setup paths, mode $mode, corner $corner"
set setup_ends [find_timing_paths -path_delay max -group_path_count $group_count \
  -endpoint_path_count 1 -sort_by_slack]
write_ends $channel setup $setup_ends

# Collect the worst hold path of every endpoint
puts "profile: hold paths"
set hold_ends [find_timing_paths -path_delay min -group_path_count $group_count \
  -endpoint_path_count 1 -sort_by_slack]
write_ends $channel hold $hold_ends

# Describe the worst distinct setup paths
puts "profile: worst $worst_count distinct setup paths"
set seen {}
set rank 0
foreach path_end $setup_ends {
  set key [list [bus_name [get_full_name [$path_end startpoint]]] [bus_name [get_full_name [$path_end pin]]]]
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  incr rank
  write_path $channel $rank $path_end
  if {$rank >= $worst_count} {
    break
  }
}

# Close the table with its counts, which the reader checks
set finished [clock milliseconds]
set hold_text none
if {abs($hold) < 1e20} {
  set hold_text [format %.3f $hold]
}
puts $channel [join [list totals [sta::endpoint_count] [llength $setup_ends] [llength $hold_ends] $rank \
  [format %.3f $setup] $hold_text [format %.3f [total_negative_slack -max]] \
  [format %.1f [expr {($loaded - $started) / 1000.0}]] \
  [format %.1f [expr {($finished - $loaded) / 1000.0}]] \
  [format %.1f [expr {($finished - $started) / 1000.0}]]] \t]
close $channel
puts [format "profile: %d setup and %d hold path ends, worst setup %.2f ps, hold %s ps" \
  [llength $setup_ends] [llength $hold_ends] $setup $hold_text]
puts "profile: table written to $table_file"
