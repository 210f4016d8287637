# Velourite-LLX layout settings

# Design and kit
set design velourite_llx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/velourite_llx"}]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set vt_flavors {L SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis handoff
set netlist $build_dir/synth/velourite_llx.v
# A speed grade names its own functional constraints in FUNC_SDC.
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc $::env(FUNC_SDC)
}
set shift_sdc constraints/shift.sdc

# Floorplan
# The outline holds the standard cells, with an allowance for tree and repair
# buffers, and the macros at 66% of the core, 1.3 tall by 1 wide. It never
# shrinks below the first outline, for which the macro bands are drawn.
set utilization 0.66
set aspect_ratio 1.3
set buffer_allowance 0.12
set first_outline {208.0 270.0}

# RTL freeze fixed the outline from the measured area of six streams: 14,021
# um2 of cells with scan, a 12% buffer allowance and 22,753 um2 of macros at
# 66% of the core, 1.3 tall by 1 wide.
set frozen_outline {212.814 276.480}
set core_margin 0.54
set macro_halo 1.0
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set host_pin_span {10 180}
set core_clock_x 104.0

# Power grid
set rail_width 0.018
set strap_width_m5 0.312
set strap_pitch_m5 10.8
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_width_top 2.0
set strap_pitch_top 10.8
set macro_strap_width 0.12

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 24

# Placement
set place_density 0.70

# Global routing
set route_adjustment 0.25

# Routed ECO
# Setup slack that the ECO repairs up to on the sign-off reading (ps). 57 ps
# was 1 ps above release 1.1's signed-off figure; release 1.4 sets its own in
# ECO_SETUP_TARGET, since at 0.8 ns that figure would only buy buffers.
set eco_setup_target 57.0
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne ""} {
  set eco_setup_target $::env(ECO_SETUP_TARGET)
}

