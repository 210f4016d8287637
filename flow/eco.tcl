# Velourite-LLX routed ECO

# Time the routed database on both readings of its wires
# The constraints follow the parasitics, so that the port budgets count
# from the same register as at sign-off.
set readings {signoff drawn}
source flow/open_corners.tcl
load_routed_stage detail_route $func_sdc $build_dir/detail_route_def.spef $build_dir/detail_route.spef

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use_cells

# Free the delay cells for hold repair
# The platform's *xp* pattern bars them with the weak logic cells, yet they
# give more delay for their area than any buffer, and the outline has little
# room left for hold repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set report_dir $build_dir/reports
file mkdir $report_dir

set setup_before [reading_slack max signoff]
set hold_before [worst_slack -min]
set drawn_setup_before [reading_slack max drawn]
puts [format "eco: before, setup %.1f ps on the sign-off reading, %.1f ps drawn, hold %.1f ps" \
  $setup_before $drawn_setup_before $hold_before]
report_corner_slacks "eco before"

# Find the ports that meet logic directly
# Sign-off wants a buffer or an inverter on every switching port. Hold and
# repair buffers cover most of them by now, so only the rest get one here.
set block [ord::get_db_block]
set clock_ports {core_clk lnk_clk hst_clk scan_clk}
set bare_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {[lsearch -exact $clock_ports $name] >= 0 || [llength $net] == 0} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set side input
  } else {
    set side output
  }
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == $side"]] {
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      lappend bare_ports $port
      break
    }
  }
}
puts "eco: [llength $bare_ports] ports meet logic directly"

# Repair the last misses in place
# Hold keeps 6 ps in hand on both readings for the 5 ps that sign-off must
# find, since each ps of margin costs about a thousand buffers here. Setup is
# held at the settings' target on the sign-off reading, and above zero on the
# drawn one. The edits stay inside an incremental global route, so the router
# takes up only the nets that they touched. Markers that detailed routing left
# are taken up by the same reroute. A database that meets all of these, has no
# bare port and no marker passes through unchanged, since each reroute can
# disturb clean wires.
set hold_target 6.0
set setup_target $eco_setup_target
set route_markers [count_violations $report_dir/detail_route_drc.rpt]
puts "eco: $route_markers router violations left by detailed routing"
if {$setup_before < $setup_target || $drawn_setup_before < 0.0 || $hold_before < $hold_target || [llength $bare_ports] > 0
    || $route_markers > 0} {
  global_route -start_incremental

  # Buffer the bare ports at their pins and keep the buffers
  set dbu [$block getDbUnitsPerMicron]
  set port_count 0
  foreach port $bare_ports {
    set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
    set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -net [get_full_name [get_nets -of_objects $port]] -location $location \
      -buffer_name u_port_$port_count -net_name port_$port_count]
    [sta::sta_to_db_inst $buffer] rename u_port_$port_count
    set_dont_touch $buffer
    incr port_count
  }

  repair_design
  if {$setup_before < $setup_target || $drawn_setup_before < 0.0} {
    repair_timing -setup -setup_margin $setup_target -skip_last_gasp
  }
  repair_timing -hold -hold_margin $hold_target
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
} else {
  puts "eco: setup and hold met and every port buffered, nothing to repair"
  drt::check_drc -output_file $report_dir/eco_drc.rpt
}

set drc_count [clear_violations eco $report_dir/eco_drc.rpt]
puts "eco: $drc_count router violations"

save_stage eco

# Time again on the router's extraction
# This is a quick look only. The next stage times this database on both
# readings, the sign-off one from its DEF.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner ${corner}_drawn $build_dir/eco.spef
}
puts [format "eco: after, on the router's extraction, setup %.1f ps, hold %.1f ps (before %.1f, %.1f)" \
  [reading_slack max drawn] [reading_slack min drawn] $drawn_setup_before $hold_before]
report_corner_slacks eco
report_clock_structure $report_dir/eco_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
puts "eco: reports in $report_dir"
