# Velourite-LLX scan shift mode

# Times in ps and loads in fF, the units of the kit's Liberty.

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Select scan_clk at all three clock muxes for the tester
set_case_analysis 1 [get_ports scan_mode]
# Hold every regional gate open and every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they take twice the
# derate of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port groups
# Every port but the clocks is on the tester in this mode.
set clock_inputs [get_ports {core_clk lnk_clk hst_clk scan_clk}]
set shift_inputs [get_ports {
  lnk_tx_ready lnk_rx_valid lnk_rx_data[*]
  hst_dn_data[*] hst_dn_valid hst_up_ready hst_reg_req hst_reg_write hst_reg_addr[*] hst_reg_wdata[*]
  core_rst_n lnk_rst_n hst_rst_n scan_mode scan_en scan_in[*]
}]
set shift_outputs [get_ports {
  lnk_tx_data[*] lnk_tx_valid lnk_rx_ready
  hst_dn_ready hst_up_data[*] hst_up_valid hst_reg_ack hst_reg_rdata[*]
  scan_out[*]
}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $shift_inputs
set_load 5 $shift_outputs

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Every port on the tester
# The resets are timed on scan_clk here, because the tester drives them in
# step with the shift clock.
set tester_edge [at_mean_arrival scan_clk]
set_input_delay {*}$tester_edge -max 2000 $shift_inputs
set_input_delay {*}$tester_edge -min 0 $shift_inputs
set_output_delay {*}$tester_edge -max 2000 $shift_outputs
set_output_delay {*}$tester_edge -min 0 $shift_outputs
