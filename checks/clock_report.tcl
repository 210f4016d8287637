# Clock trunk and target report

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

set insertion_limit 380.0
set skew_limit 60.0
set tap_spread_limit 20.0

load_layout $def_file $sdc_file $corner $spef_file [file dirname $report_file]

# Trace the core clock
set largest_fanout [trace_core_clock]
set misses {}
if {$largest_fanout >= $untreed_fanout} {
  lappend misses "no clock tree: one net drives $largest_fanout clock pins"
}

# Read the tap arrivals
set tap_arrivals {}
set tap_values {}
foreach {region gate} $region_gates {
  set arrival [clock_arrival [dict get $taps $region] max]
  dict set tap_arrivals $region $arrival
  if {$arrival eq ""} {
    lappend misses "no rising clock arrival at [dict get $taps $region]"
  } else {
    lappend tap_values $arrival
  }
}
if {[llength $tap_values] == 0} {
  check_abort "no tap has a clock arrival"
}
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]

# Read the sink arrivals by region
set region_stats {}
set latest 0.0
set earliest 1e9
set latest_pin ""
set earliest_pin ""
set unclocked_pin ""
foreach sink $sinks {
  lassign $sink pin region kind
  set arrival [clock_arrival $pin max]
  # Keep each region's SRAMs in a row of their own
  if {$kind ne "flop"} {
    set region $region.sram
  }
  if {![dict exists $region_stats $region]} {
    dict set region_stats $region [list 0 0 1e9 -1e9 0 0.0 0]
  }
  lassign [dict get $region_stats $region] flops macros low high unclocked sum timed
  if {$kind eq "flop"} {
    incr flops
  } else {
    incr macros
  }
  if {$arrival eq ""} {
    incr unclocked
    if {$unclocked_pin eq ""} {
      set unclocked_pin $pin
    }
    dict set region_stats $region [list $flops $macros $low $high $unclocked $sum $timed]
    continue
  }
  dict set region_stats $region [list $flops $macros [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
    $unclocked [expr {$sum + $arrival}] [incr timed]]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $pin
  }
}
set unclocked_count 0
dict for {region stats} $region_stats {
  incr unclocked_count [lindex $stats 4]
}
if {$unclocked_count == [llength $sinks]} {
  check_abort "no sink has a clock arrival"
}
set skew [expr {$latest - $earliest}]
lassign [gated_share] gated_flops core_flops share

# Judge the targets
# The limits are set for the functional core clock. In shift mode the same
# trunk carries scan_clk, so its figures are reported only.
set judged [expr {$mode eq "func"}]
proc judge {ok} {
  if {!$::judged} {
    return "report"
  }
  return [expr {$ok ? "pass" : "FAIL"}]
}
set results {}
if {$corner eq "ss"} {
  lappend results [list "insertion, latest sink" $latest "<= $insertion_limit ps" [judge [expr {$latest <= $insertion_limit}]]]
} else {
  lappend results [list "insertion, latest sink" $latest "SS only" report]
}
lappend results [list "skew, all sinks" $skew "<= $skew_limit ps" [judge [expr {$skew <= $skew_limit}]]]
lappend results [list "tap spread" $tap_spread "<= $tap_spread_limit ps" [judge [expr {$tap_spread <= $tap_spread_limit}]]]
lappend results [list "gated flop share %" [expr {100.0 * $share}] ">= [expr {100 * $gated_share_limit}] %" \
  [judge [expr {$share >= $gated_share_limit}]]]
foreach result $results {
  if {[lindex $result 3] eq "FAIL"} {
    lappend misses "[lindex $result 0] [format %.1f [lindex $result 1]] against [lindex $result 2]"
  }
}
if {$unclocked_count > 0} {
  lappend misses "$unclocked_count sinks have no rising clock arrival, such as [string map {\\ {}} $unclocked_pin]"
}
if {[llength $other_loads] > 0} {
  lappend misses "the core clock reaches [llength $other_loads] pins that are not clock pins, such as [lindex $other_loads 0]"
}
set gates_off [gates_off_scan_enable]
if {[llength $gates_off] > 0} {
  lappend misses "[llength $gates_off] clock gates inside regions have a test enable that is not scan_en, such as [lindex $gates_off 0]"
}

# Write the report
set lines {}
lappend lines "Clock report, mode $mode, corner $corner"
lappend lines "layout $def_file"
lappend lines "constraints $sdc_file"
lappend lines "parasitics $parasitics"
lappend lines "arrivals are late rise arrivals in ps, with the constraints' derates"
lappend lines ""
lappend lines "Trunk taps"
lappend lines [format "%-6s %-24s %10s" region pin arrival]
foreach {region gate} $region_gates {
  set arrival [dict get $tap_arrivals $region]
  lappend lines [format "%-6s %-24s %10s" $region [dict get $taps $region] [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]]
}
lappend lines [format "%-31s %10.1f" "tap spread" $tap_spread]
lappend lines ""
lappend lines "Sinks by region"
lappend lines [format "%-9s %7s %7s %10s %10s %10s %10s %9s" region flops macros earliest mean latest spread unclocked]
set table_rows {}
foreach region [concat trunk [dict keys $region_gates]] {
  lappend table_rows $region
  if {[dict exists $region_stats $region.sram]} {
    lappend table_rows $region.sram
  }
}
foreach region $table_rows {
  if {![dict exists $region_stats $region]} {
    lappend lines [format "%-9s %7d %7d %10s %10s %10s %10s %9d" $region 0 0 - - - - 0]
    continue
  }
  lassign [dict get $region_stats $region] flops macros low high unclocked sum timed
  if {$high < $low} {
    lappend lines [format "%-9s %7d %7d %10s %10s %10s %10s %9d" $region $flops $macros - - - - $unclocked]
    continue
  }
  lappend lines [format "%-9s %7d %7d %10.1f %10.1f %10.1f %10.1f %9d" $region $flops $macros $low \
    [expr {$sum / $timed}] $high [expr {$high - $low}] $unclocked]
}
lappend lines "earliest sink [string map {\\ {}} $earliest_pin]"
lappend lines "latest sink [string map {\\ {}} $latest_pin]"
lappend lines "gated flops $gated_flops of $core_flops core clock flops"
lappend lines "clock gates inside regions [llength $inner_gates], test enables on scan_en [expr {[llength $inner_gates] - [llength $gates_off]}]"
lappend lines ""
lappend lines "Targets"
lappend lines [format "%-24s %10s %16s %7s" figure measured limit result]
foreach result $results {
  lassign $result figure value limit verdict
  lappend lines [format "%-24s %10.1f %16s %7s" $figure $value $limit $verdict]
}
foreach miss $misses {
  lappend lines "miss: $miss"
}
write_report $report_file $lines

if {[llength $misses] > 0} {
  puts "FAIL: clock report, mode $mode, corner $corner, [llength $misses] misses"
  exit 1
}
puts "PASS: clock report, mode $mode, corner $corner"
