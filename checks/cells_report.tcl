# Cell and utilization report

source [file join [file dirname [info script]] kit.tcl]

set def_file [check_file [check_input CHECK_DEF]]
set report_file [check_input CHECK_REPORT]

# The outline is priced at 66%, so the layout must round to that figure.
set utilization_target 0.66
set utilization_tolerance 0.005
set slvt_limit 0.35

# Load the layout
puts "cells report: reading $def_file"
read_kit_lefs
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_abort "no design in $def_file"
}
set dbu [$block getDbUnitsPerMicron]

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0} {
  check_abort "the layout has no core rows"
}

# Sum the cells by kind
# Taps, end caps, fill and decap carry no logic, so they stay out of both
# the utilization and the SLVT share.
set counts [dict create logic 0 macro 0 physical 0 lvt 0 slvt 0 other 0 unplaced 0]
set areas [dict create logic 0.0 macro 0.0 physical 0.0 lvt 0.0 slvt 0.0 other 0.0]
set other_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
            [string match ENDCAP* [$master getType]] ||
            [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    set kind physical
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "logic"} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    set flavor slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set flavor lvt
  } else {
    set flavor other
    dict set other_masters $name 1
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
}

if {[dict get $counts logic] == 0} {
  check_abort "the layout has no logic cells"
}
if {[dict get $counts unplaced] > 0} {
  check_abort "[dict get $counts unplaced] instances are not placed"
}

# Work out the figures
set used_area [expr {[dict get $areas logic] + [dict get $areas macro]}]
set utilization [expr {$used_area / $core_area}]
set slvt_share [expr {double([dict get $counts slvt]) / [dict get $counts logic]}]
set utilization_ok [expr {abs($utilization - $utilization_target) < $utilization_tolerance}]
set slvt_ok [expr {$slvt_share <= $slvt_limit}]

# Write the report
set lines {}
lappend lines "Cell and utilization report"
lappend lines "layout $def_file"
lappend lines ""
lappend lines [format "%-22s %10s %14s" kind cells "area um2"]
foreach kind {logic lvt slvt other macro physical} {
  lappend lines [format "%-22s %10d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
lappend lines [format "%-22s %10s %14.1f" core "" $core_area]
if {[dict size $other_masters] > 0} {
  lappend lines ""
  lappend lines "cells of neither flavor: [lsort [dict keys $other_masters]]"
}
lappend lines ""
lappend lines [format "%-22s %10s %10s %6s" figure measured target result]
lappend lines [format "%-22s %9.2f%% %9.1f%% %6s" utilization [expr {100 * $utilization}] \
  [expr {100 * $utilization_target}] [expr {$utilization_ok ? "pass" : "FAIL"}]]
lappend lines [format "%-22s %9.2f%% %8s%.0f%% %6s" "SLVT share" [expr {100 * $slvt_share}] \
  "<= " [expr {100 * $slvt_limit}] [expr {$slvt_ok ? "pass" : "FAIL"}]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "cells report: written to $report_file"

if {!$utilization_ok || !$slvt_ok} {
  puts "FAIL: cells report misses a target"
  exit 1
}
puts "PASS: cells report"
