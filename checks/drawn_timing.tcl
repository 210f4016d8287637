# Timing at the drawn wire width

source [file join [file dirname [info script]] clock_network.tcl]

set def_file [check_input CHECK_DEF]
set sdc_file [check_input CHECK_SDC]
set mode [check_input CHECK_MODE]
set corner [check_input CHECK_CORNER]
set spef_file [check_input CHECK_SPEF]
set report_file [check_input CHECK_REPORT]

# Sign-off extracts every wire at its layer's default width, so the trunk's
# wide wires are read as narrow ones there. This check times the same layout
# on the router's extraction, which takes each wire at the width drawn.
load_layout $def_file $sdc_file $corner $spef_file [file dirname $report_file]

# Collect the worst slacks and the paths behind them
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  check_abort "no timed path in mode $mode"
}
set lines {}
lappend lines [format "drawn width, mode %s, corner %s, parasitics %s" $mode $corner $spef_file]
lappend lines [format "worst setup slack %.2f ps, hold slack %.2f ps" $setup $hold]
foreach side {max min} label {setup hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "  %s %8.2f ps  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Write the report, then judge
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
set misses 0
if {$setup < 0.0} {
  puts [format "FAIL: setup slack %.2f ps at the drawn width" $setup]
  incr misses
}
if {$hold < 0.0} {
  puts [format "FAIL: hold slack %.2f ps at the drawn width" $hold]
  incr misses
}
if {$misses == 0} {
  puts "PASS: drawn width, mode $mode, corner $corner"
}
