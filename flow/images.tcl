# Velourite-LLX layout pictures

source flow/config.tcl
set runs_dir [expr {[info exists ::env(RUNS_DIR)] ? $::env(RUNS_DIR) : "runs"}]

# Read the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/placed.def

# Draw the macros and the cell density
# At this size single cells fall below a pixel and are not drawn, so the
# density map stands in for them.
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $runs_dir/velourite_llx_placed.png
puts "images: $runs_dir/velourite_llx_placed.png"

# Route globally and draw the congestion map
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $runs_dir/velourite_llx_congestion.png
puts "images: $runs_dir/velourite_llx_congestion.png"
