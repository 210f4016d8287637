# Velourite-LLX fill, final checks and hand-off files

source flow/open_corners.tcl
puts "load: $build_dir/eco_shift.odb"
read_db $build_dir/eco_shift.odb
set_wire_values
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill every row
# Plain fill only, because decap cells placed after routing can break the
# spacing to wires that already run over them. Each threshold flavor needs
# its own fill to continue its implant.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing and antennas
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_count [count_violations $report_dir/final_drc.rpt]
puts "finish: $drc_count router violations"
set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "finish: $antenna_violations antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist before extraction
save_stage final
write_verilog $build_dir/final.v
puts "finish: netlist in $build_dir/final.v"

# Extract at the drawn width and time at both corners
# This is the router's reading of the wires. Sign-off's reading is extracted
# from the final DEF after this stage, and the project checks time both.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/final_drawn.spef
read_spef $build_dir/final_drawn.spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/final_drawn.spef
puts "finish: extracted at the drawn width"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_corner_slacks finish
report_clock_structure $report_dir/final_clocks.rpt
report_clock_skew > $report_dir/final_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

# Merge the GDS
# The fakeram and fakeregfile macros ship without a layout. They keep the
# outline and pins of their LEF, which sign-off reads as black boxes.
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
  -rd def_file=$build_dir/final.def \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd allow_empty=fake.* \
  -r flow/merge_gds.py 2>@1]
puts $merge_output
puts "finish: GDS in $build_dir/final.gds"
