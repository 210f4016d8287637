# Velourite-LLX trunk and enable reports

source flow/open_corners.tcl
if {[llength $corners] != 1} {
  error "clock report: load exactly one corner (CORNERS=slow or CORNERS=fast)"
}
set corner [lindex $corners 0]
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
read_spef $build_dir/final.spef
puts "clock report: $mode mode, $corner corner"

# Report the trunk
# The arrivals at this corner alone, taps first, then each tree below them.
if {$mode eq "func"} {
  report_clock_structure $report_dir/trunk_$corner.rpt
}

# Report the regional enables
# Setup and hold slack of the clock gating check at each gate, and the share
# of the core flops that sit behind a gate.
set out [open $report_dir/enable_${mode}_$corner.rpt w]
puts $out [format "%-6s %8s %12s %12s" region flops setup_ps hold_ps]
set gated 0
foreach region {gen tx rx fifo ctrl} {
  set enable [get_pins u_gate_${region}.u_icg/ENA]
  lassign [split_sinks [tree_sinks [gate_output_net $region]]] registers macros
  set count [llength $registers]
  incr gated $count
  puts $out [format "%-6s %8d %12.1f %12.1f" $region $count \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
lassign [split_sinks [tree_sinks [driven_net [get_cells u_trunk_free]]]] ungated macros
set ungated_count [llength $ungated]
set share [expr {100.0 * $gated / ($gated + $ungated_count)}]
puts $out [format "gated flops %d, ungated %d, gated share %.1f%%" $gated $ungated_count $share]
close $out
puts [format "clock report: gated share %.1f%%, enables in %s" $share $report_dir/enable_${mode}_$corner.rpt]
