# Velourite-LLX picture of the routed layout

source flow/config.tcl
set runs_dir [expr {[info exists ::env(RUNS_DIR)] ? $::env(RUNS_DIR) : "runs"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def

# Draw the signal and clock wires over the macros, without the supply grid,
# which would cover everything at this scale
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $runs_dir/velourite_llx_routed.png
puts "images: $runs_dir/velourite_llx_routed.png"

# Draw the clock nets alone: the trunk from the north root to the five
# gates and the trees below them
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $runs_dir/velourite_llx_clock.png
puts "images: $runs_dir/velourite_llx_clock.png"
