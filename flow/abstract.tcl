# Velourite-LLX abstract and timing views

source flow/open_corners.tcl
if {[llength $corners] != 1} {
  error "abstract: load exactly one corner (CORNERS=slow or CORNERS=fast)"
}
set corner [lindex $corners 0]

# Drop the driving cells from the constraints
# The chip top drives the block's inputs itself. A driving cell left in the
# view is counted into every arc of the clock port and hides hold at the top.
set view_sdc $build_dir/view_func.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build_dir/final.spef
puts "abstract: $corner corner, constraints without driving cells"

# Write the timing view
write_timing_model -corner $corner -library_name velourite_llx_$corner \
  -cell_name velourite_llx $build_dir/velourite_llx_$corner.lib
puts "abstract: timing view in $build_dir/velourite_llx_$corner.lib"

# Write the physical abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/velourite_llx.lef
  puts "abstract: LEF in $build_dir/velourite_llx.lef"
}
