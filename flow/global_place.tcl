# Velourite-LLX global placement

source flow/open.tcl
load_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}

# Place for timing, with the tree still to come
global_placement -timing_driven -virtual_cts -density $place_density

# Stitch the chains by location
source flow/scan_stitch.tcl

save_stage global_place
