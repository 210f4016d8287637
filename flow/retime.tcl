# Velourite-LLX retiming of the routed layout

source flow/open_corners.tcl
if {[llength $corners] != 1} {
  error "retime: load exactly one corner (CORNERS=slow or CORNERS=fast)"
}
set corner [lindex $corners 0]
set sdc_file $::env(RETIME_SDC)
set table_file $::env(RETIME_TABLE)

read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/final.spef
puts "retime: $sdc_file at the $corner corner"

# Write the worst slacks, then each port and register input
# Slacks are in ps, setup then hold, with INF where no path is timed.
proc slack_text {value} {
  if {abs($value) > 1e20} {
    return INF
  }
  format %.2f $value
}
set channel [open $table_file w]
puts $channel "worst [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]"
foreach port [get_ports *] {
  puts $channel "port:[get_full_name $port] [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
foreach pin [all_registers -data_pins] {
  puts $channel "pin:[get_full_name $pin] [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
}
close $channel
puts [format "retime: worst setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
