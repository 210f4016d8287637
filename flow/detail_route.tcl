# Velourite-LLX detailed route

source flow/open_corners.tcl
load_stage global_route
read_constraints_after_tree

set_routing_layers -signal $signal_layers -clock $trunk_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# Route the trunk first
# Its nets take the double width rule and give way last, so the tap
# arrivals stay as balanced at the placement.
set trunk_nets {}
foreach net [get_nets trunk_*] {
  lappend trunk_nets [get_full_name $net]
}
detailed_route -output_drc $report_dir/detail_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -first_nets $trunk_nets \
  -droute_end_iter 64 -verbose 1

# Count what the router left
set drc_count [count_violations $report_dir/detail_route_drc.rpt]
puts "detail route: $drc_count router violations"

# Save before extraction, which drops the router's patches
save_stage detail_route

# Time on extracted wires
# Extraction keeps its result where the router left a short, so that timing
# is still reported. The router's count above tells whether any are left.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/detail_route.spef
read_spef $build_dir/detail_route.spef
puts "detail route: extracted"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_corner_slacks "detail route"
report_clock_structure $report_dir/detail_route_clocks.rpt
report_clock_skew > $report_dir/detail_route_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_route_electrical.rpt
puts "detail route: reports in $report_dir"
