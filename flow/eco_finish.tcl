# Velourite-LLX release 1.2 checks and hand-off files

source flow/open_corners.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

puts "load: $eco_dir/eco_routed.def"
read_def $eco_dir/eco_routed.def
set_wire_values

# Check the placement, routing and antennas
check_placement -verbose
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_count [count_violations $report_dir/final_drc.rpt]
puts "eco finish: $drc_count router violations"
set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "eco finish: $antenna_violations antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "eco finish: netlist in $eco_dir/final.v"

# Extract at the drawn width and time at both corners
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $eco_dir/final_drawn.spef
read_spef $eco_dir/final_drawn.spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $eco_dir/final_drawn.spef
puts "eco finish: extracted at the drawn width"
report_worst_slack -max
report_worst_slack -min
report_corner_slacks "eco finish"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# Time the patch's own paths
foreach net {eco_counter_reset eco_counter_reset_n eco_id_bit0 eco_id_bit1} {
  if {[get_nets -quiet $net] ne ""} {
    report_checks -path_delay max -through [get_nets $net] -format end > $report_dir/eco_${net}_setup.rpt
    report_checks -path_delay max -through [get_nets $net] >> $report_dir/eco_${net}_setup.rpt
    report_checks -path_delay min -through [get_nets $net] >> $report_dir/eco_${net}_setup.rpt
  }
}

# Merge the GDS
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
set gds_files {}
foreach vt $vt_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set merge_output [exec klayout -zz \
  -rd def_file=$eco_dir/final.def \
  -rd out_file=$eco_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd allow_empty=fake.* \
  -r flow/merge_gds.py 2>@1]
puts $merge_output
puts "eco finish: GDS in $eco_dir/final.gds"
