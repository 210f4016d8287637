# Velourite-LLX extraction from the DEF

# Sign-off extracts the layout in OpenROAD from the DEF, with the kit's via
# resistances on the cut layers. That extraction reads every wire at its
# layer's default width, so the trunk's 0.16 um wires get up to three times
# the resistance and half the capacitance that the router's extraction gives
# them at their drawn width, and the taps arrive up to 19 ps later at FF. The
# ECOs time both extractions, and the project checks time the final layout on
# each.
source flow/config.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# Read the technology, cells, macros and layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Give each cut layer the kit's via resistance
# The platform lists them in kilohms for the wire estimates.
set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "extract: $layer [expr {$kilohms * 1000.0}] ohm a cut"
  }
}
close $channel

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: $def_file to $spef_file"
