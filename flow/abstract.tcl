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
read_spef $build_dir/final.spef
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
  set lef_file $build_dir/velourite_llx.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Keep obstructions on the signal layers only
  # The writer also blocks the implant layers and M8 and M9 over the whole
  # die, which would keep the chip's supply straps off the block's own
  # supply pins there.
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set keep_layer 1
  set dropped {}
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set keep_layer 1
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set keep_layer [regexp {^M[1-7]$} $layer]
      if {!$keep_layer} {
        lappend dropped $layer
      }
    }
    if {!$in_obstruction || $keep_layer} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "abstract: LEF in $lef_file, obstructions on $dropped dropped"
}
