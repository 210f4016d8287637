# Velourite-LLX functional mode, 1.25 GHz grade

# Generated from constraints/func.sdc by make sdc_1g25 (grade/grade.mk)

# Times in ps and loads in fF, the units of the kit's Liberty.

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name lnk_clk -period 1000 [get_ports lnk_clk]
create_clock -name hst_clk -period 2000 [get_ports hst_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks lnk_clk]
set_clock_uncertainty -setup 60 [get_clocks hst_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lnk_clk hst_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold the clock muxes on the functional clocks, because scan shift is timed
# on its own in shift.sdc.
set_case_analysis 0 [get_ports scan_mode]
# Keep the scan flops on D and the regional gates on their own enables
set_case_analysis 0 [get_ports scan_en]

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
set east_inputs [get_ports {lnk_tx_ready lnk_rx_valid lnk_rx_data[*]}]
set east_outputs [get_ports {lnk_tx_data[*] lnk_tx_valid lnk_rx_ready}]
set west_inputs [get_ports {hst_dn_data[*] hst_dn_valid hst_up_ready hst_reg_req hst_reg_write hst_reg_addr[*] hst_reg_wdata[*]}]
set west_outputs [get_ports {hst_dn_ready hst_up_data[*] hst_up_valid hst_reg_ack hst_reg_rdata[*]}]
set reset_inputs [get_ports {core_rst_n lnk_rst_n hst_rst_n}]
set north_inputs [get_ports {core_clk lnk_clk hst_clk scan_clk core_rst_n lnk_rst_n hst_rst_n scan_mode scan_en scan_in[*]}]
set north_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $east_inputs
set_load 3 $east_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_load 10 $west_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $north_inputs
set_load 5 $north_outputs

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# East link interface
set link_edge [at_mean_arrival lnk_clk]
set_input_delay {*}$link_edge -max 400 $east_inputs
set_input_delay {*}$link_edge -min 0 $east_inputs
set_output_delay {*}$link_edge -max 400 $east_outputs
set_output_delay {*}$link_edge -min 0 $east_outputs

# West host interface
set host_edge [at_mean_arrival hst_clk]
set_input_delay {*}$host_edge -max 1000 $west_inputs
set_input_delay {*}$host_edge -min 0 $west_inputs
set_output_delay {*}$host_edge -max 1000 $west_outputs
set_output_delay {*}$host_edge -min 0 $west_outputs

# Crossings
# Each synchronizer's first stage and each held word of the register port
# takes data from a foreign clock. Bound every such path to 700 ps, below the
# core period, so that no two bits of a Gray step are sampled a cycle apart,
# and drop its hold check, which a metastable stage makes meaningless.
set crossing_limit 700

# Bound each first stage from the clock that feeds it
# The synchronizers have a synchronous reset of their own clock, so each list
# names only the stages of one receiving clock, and that reset path keeps its
# ordinary checks.
set core_from_lnk [get_pins {
  u_resets.u_link_end_in_core.stage1*/D
  u_resets.u_started_in_core.stage1*/D
  u_tx_fifo.g_core_write.u_read_pointer_sync.stage1*/D
  u_rx_fifo.g_core_compare.u_write_pointer_sync.stage1*/D
}]
set core_from_hst [get_pins {
  u_resets.u_host_end_in_core.stage1*/D
  u_dn_fifo.g_host_write.u_write_pointer_sync.stage1*/D
  u_up_fifo.g_core_write.u_read_pointer_sync.stage1*/D
  u_reg_port.u_request_sync.stage1*/D
}]
set lnk_from_core [get_pins {
  u_resets.u_link_core_in_lnk.stage1*/D
  u_resets.u_start_in_lnk.stage1*/D
  u_tx_fifo.g_link_compare.u_write_pointer_sync.stage1*/D
  u_rx_fifo.g_link_write.u_read_pointer_sync.stage1*/D
}]
set hst_from_core [get_pins {
  u_resets.u_host_core_in_hst.stage1*/D
  u_dn_fifo.g_host_write.u_read_pointer_sync.stage1*/D
  u_up_fifo.g_core_write.u_write_pointer_sync.stage1*/D
  u_reg_port.u_ack_sync.stage1*/D
}]

# Bound the link stages into the core below the core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks lnk_clk] -to $core_from_lnk
# Drop the hold check of the metastable link stages in the core
set_false_path -hold -from [get_clocks lnk_clk] -to $core_from_lnk

# Bound the host stages into the core below the core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks hst_clk] -to $core_from_hst
# Drop the hold check of the metastable host stages in the core
set_false_path -hold -from [get_clocks hst_clk] -to $core_from_hst

# Bound the core stages into lnk_clk below the core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to $lnk_from_core
# Drop the hold check of the metastable core stages in lnk_clk
set_false_path -hold -from [get_clocks core_clk] -to $lnk_from_core

# Bound the core stages into hst_clk below the core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to $hst_from_core
# Drop the hold check of the metastable core stages in hst_clk
set_false_path -hold -from [get_clocks core_clk] -to $hst_from_core

# Host FIFO words
# The host FIFOs keep their words in flops of the write clock, which the read
# register takes once the synchronized pointer shows them written.
set download_words [get_pins {u_dn_fifo.out_data*/D}]
set upload_words [get_pins {u_up_fifo.out_data*/D}]
# Bound the download words into the core like a synchronizer stage
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks hst_clk] -to $download_words
# Drop the hold check of the download words, which are still while the pointer crosses
set_false_path -hold -from [get_clocks hst_clk] -to $download_words
# Bound the upload words into hst_clk like a synchronizer stage
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to $upload_words
# Drop the hold check of the upload words, which are still while the pointer crosses
set_false_path -hold -from [get_clocks core_clk] -to $upload_words

# Register port words
# The request words and the read data are held still while the request and
# acknowledge levels cross, and are read on the far side directly.
set request_words [get_cells {u_reg_port.write_q* u_reg_port.address_q* u_reg_port.write_data_q*}]
set read_words [get_cells {u_reg_port.core_read_data_q*}]
# Bound the request words into the core like a synchronizer stage
set_max_delay $crossing_limit -ignore_clock_latency -from $request_words -to [get_clocks core_clk]
# Drop their hold check, since they are still while the request crosses
set_false_path -hold -from $request_words -to [get_clocks core_clk]
# Bound the read data into the host side like a synchronizer stage
set_max_delay $crossing_limit -ignore_clock_latency -from $read_words -to [get_clocks hst_clk]
# Drop its hold check, since it is still while the acknowledge crosses
set_false_path -hold -from $read_words -to [get_clocks hst_clk]

# Reset inputs
# The resets are asynchronous. Their assertion reaches the synchronizer
# flops directly, so bound it like a crossing instead of giving it a budget.
set_max_delay $crossing_limit -ignore_clock_latency -from $reset_inputs
# Drop their hold check, which an asynchronous assertion does not have
set_false_path -hold -from $reset_inputs

# North scan ports
set scan_inputs [get_ports {scan_in[*]}]
set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge 0 $north_outputs

# Scan data carries nothing in this mode, because every scan flop takes D
# while scan_en is 0. Each chain starts in its own clock domain, so treat
# scan_in as a static input and bound it like the resets.
set_max_delay $crossing_limit -ignore_clock_latency -from $scan_inputs
# Drop the hold check of the static scan inputs
set_false_path -hold -from $scan_inputs
# scan_out needs no exception: each is gated by scan_mode, which holds it at
# 0 in this mode.
