# Velourite-LLX global route and repair

source flow/open_corners.tcl
load_stage cts

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# Keep room for the detailed router
# M2 and M3 carry the cell pins and the rails' vias, so they give up more.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Route
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Take the port budgets from the routed estimates
read_constraints_after_tree
puts "global route: before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $report_dir/global_route_congestion_repaired.rpt

# Check antennas
# The kit's LEF has no antenna rules, so nothing should be found. A count
# above zero stops the flow here, before the detailed route.
set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "global route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "global route: antenna violations, see $report_dir/global_route_antennas.rpt"
}

estimate_parasitics -global_routing
save_stage global_route

# Report
puts "global route: after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_corner_slacks "global route"
report_clock_structure $report_dir/global_route_clocks.rpt
report_clock_skew > $report_dir/global_route_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_design_area
puts "global route: reports in $report_dir"
