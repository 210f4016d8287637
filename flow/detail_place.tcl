# Velourite-LLX repair and detailed placement

source flow/open.tcl
load_stage spares

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}
estimate_parasitics -placement

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every scan flop.
repair_design
save_stage repair

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
save_stage placed

# Report setup at the slow corner
set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
puts "placed: reports in $report_dir"
