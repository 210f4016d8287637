# Velourite-LLX synthesis

lassign $argv out_dir sdc_file threads
if {$threads eq ""} {
  set threads 8
}
set_thread_count $threads
puts "synthesis: writing to $out_dir with $threads threads"

# Read the slow corner, LVT first so that flops and buffers default to it
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the macros last, since their views are in ns
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that scan or the router cannot take
# DFFHQx4 has no scan twin, and the reset synchronizer flop, latches, scan
# flops and clock gates come only from the RTL's own instances.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Read the RTL, package first, from rtl/ or the folder that RTL_DIR names
set rtl_dir rtl
if {[info exists env(RTL_DIR)]} {
  set rtl_dir $env(RTL_DIR)
}
set rtl_files [concat $rtl_dir/llx_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] $rtl_dir/llx_pkg.sv]]]
read_rtl -top velourite_llx {*}$rtl_files
puts "synthesis: [llength $rtl_files] RTL files"

# Keep registers as written
# The sign-off register check pairs flops by name, so no register may be
# dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep every kit cell that the RTL instantiates
link_design
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux *u_select_inv *u_stage1 *u_stage2}]

# Constrain
read_sdc -read_dir /opt/signoff $sdc_file

# Gate the clocks of enabled register banks, for release 1.3
# CLOCK_GATE_BITS gives the least and most register bits behind one gate.
# The gates' test enables are tied low here, and the scan stage of the
# layout joins them to scan_en.
if {[info exists env(CLOCK_GATE_BITS)] && $env(CLOCK_GATE_BITS) ne ""} {
  lassign [split $env(CLOCK_GATE_BITS) :] least_bits most_bits
  unset_dont_use ICGx2_ASAP7_75t_L
  set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits $least_bits -max_bits $most_bits
  puts "synthesis: clock gates for $least_bits to $most_bits register bits"
}

# Synthesize
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage -flat
report_design_area

# Write
write_netlist $out_dir/velourite_llx.v
write_register_record -flat $out_dir/registers.tsv
write_cell_counts -netlist $out_dir/velourite_llx.v -top velourite_llx $out_dir/cell_counts.txt
puts "synthesis: netlist in $out_dir/velourite_llx.v"
