# Regional gate enable report

source [file join [file dirname [info script]] clock_network.tcl]

set def_file [check_input CHECK_DEF]
set sdc_file [check_input CHECK_SDC]
set mode [check_input CHECK_MODE]
set corner [check_input CHECK_CORNER]
set spef_file [check_input CHECK_SPEF none]
set report_file [check_input CHECK_REPORT]
if {$spef_file eq "none"} {
  set spef_file ""
}

load_layout $def_file $sdc_file $corner $spef_file [file dirname $report_file]
set largest_fanout [trace_core_clock]
lassign [gated_share] gated_flops core_flops share
set misses {}
if {$largest_fanout >= $untreed_fanout} {
  lappend misses "no clock tree: one net drives $largest_fanout clock pins"
}

# Read the gating checks at each enable
# An enable without a check has lost its clock or its launch, which the
# report counts as a miss.
set rows {}
foreach {region gate} $region_gates {
  set pin_name $gate/ENA
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    check_abort "the timer does not know $pin_name"
  }
  set row [list $region $pin_name]
  foreach which {max min} {
    set slack [get_property $pin slack_$which]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      lappend misses "$pin_name has no [expr {$which eq "max" ? "setup" : "hold"}] check"
      lappend row - -
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay $which]
    set start "-"
    if {[llength $paths] > 0} {
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    }
    if {$slack < 0.0} {
      lappend misses "$pin_name [expr {$which eq "max" ? "setup" : "hold"}] slack [format %.1f $slack] ps"
    }
    lappend row $slack $start
  }
  lappend rows $row
}
if {$share < $gated_share_limit} {
  lappend misses [format "gated flop share %.1f%% below %.0f%%" [expr {100 * $share}] [expr {100 * $gated_share_limit}]]
}

# Write the report
set lines {}
lappend lines "Enable report, mode $mode, corner $corner"
lappend lines "layout $def_file"
lappend lines "constraints $sdc_file"
lappend lines "parasitics $parasitics"
lappend lines "slack in ps of the clock gating setup and hold checks at each ENA pin"
lappend lines ""
lappend lines [format "%-6s %-22s %9s %9s  %s" region pin setup hold "setup launch"]
foreach row $rows {
  lassign $row region pin_name setup setup_start hold hold_start
  set setup_text [expr {[string is double -strict $setup] ? [format %.1f $setup] : $setup}]
  set hold_text [expr {[string is double -strict $hold] ? [format %.1f $hold] : $hold}]
  lappend lines [format "%-6s %-22s %9s %9s  %s" $region $pin_name $setup_text $hold_text [string map {\\ {}} $setup_start]]
}
lappend lines ""
lappend lines [format "gated flops %d of %d core clock flops, %.1f%% (at least %.0f%%)" \
  $gated_flops $core_flops [expr {100 * $share}] [expr {100 * $gated_share_limit}]]
foreach miss $misses {
  lappend lines "miss: $miss"
}
write_report $report_file $lines

if {[llength $misses] > 0} {
  puts "FAIL: enable report, mode $mode, corner $corner, [llength $misses] misses"
  exit 1
}
puts "PASS: enable report, mode $mode, corner $corner"
