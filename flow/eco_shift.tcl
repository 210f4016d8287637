# Velourite-LLX shift-mode hold repair on the routed database

# In shift mode scan_clk reaches every tree, so the paths between the core,
# link and host domains, which the functional mode bounds as crossings, get
# hold checks. The trees are matched in shift mode by the pads of the tree
# stage; what one leaf misses against another is repaired here, in a session
# with the shift constraints alone, since the port budgets follow the mean
# clock arrival of the mode that is loaded. The functional mode is timed again
# at the finish stage.

source flow/open_corners.tcl
load_routed_stage eco $shift_sdc $build_dir/eco_def.spef

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

set hold_before [worst_slack -min]
puts [format "eco shift: before, hold %.1f ps" $hold_before]
report_corner_slacks "eco shift before"

# Repair with the same 6 ps in hand as the functional ECO
set hold_target 6.0
if {$hold_before < $hold_target} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_target
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_shift_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
} else {
  puts "eco shift: hold met, nothing to repair"
  drt::check_drc -output_file $report_dir/eco_shift_drc.rpt
}
puts "eco shift: [count_violations $report_dir/eco_shift_drc.rpt] router violations"

save_stage eco_shift

# Time again on the router's extraction
# This is a quick look only. The final timing reads the sign-off extraction
# of the final DEF.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/eco_shift.spef
read_spef $build_dir/eco_shift.spef
puts [format "eco shift: after, on the router's extraction, hold %.1f ps (before %.1f)" [worst_slack -min] $hold_before]
report_corner_slacks "eco shift"
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_shift_hold.rpt
puts "eco shift: reports in $report_dir"
