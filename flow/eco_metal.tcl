# Velourite-LLX release 1.2 patch on spare gates

source flow/config.tcl
set base_dir $::env(ECO_BASE_DIR)
set eco_dir $::env(ECO_DIR)
source $eco_dir/eco_plan.tcl

puts "load: $base_dir/final.odb"
read_db $base_dir/final.odb
set block [ord::get_db_block]

proc find_instance {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$instance eq "NULL"} {
    error "eco metal: no instance $name"
  }
  return $instance
}

proc find_or_create_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    puts "eco metal: new net $name"
  }
  return $net
}

# Count every net whose pins change
set changed {}
proc note_net {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}

# The spares and their ties were kept from every repair: free what the patch uses
proc move_pin {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  note_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
}

# Take each spare off its tie and wire it up
foreach gate $eco_gates {
  lassign $gate spare inputs output_pin output_net
  set instance [find_instance $spare]
  foreach {pin net_name} $inputs {
    move_pin [$instance findITerm $pin] [find_or_create_net $net_name]
  }
  move_pin [$instance findITerm $output_pin] [find_or_create_net $output_net]
  puts "eco metal: $spare ([[$instance getMaster] getName]) drives $output_net from $inputs"
}

# Move the loads to the new nets
foreach move $eco_moves {
  lassign $move cell pin net_name
  set iterm [[find_instance $cell] findITerm $pin]
  set old [[$iterm getNet] getName]
  move_pin $iterm [find_or_create_net $net_name]
  puts "eco metal: $cell/$pin from $old to $net_name"
}

# Remove the old wiring of every changed net, noting its highest layer
# The new wiring may use the same layers, since their masks change anyway.
set top_level 2
set shape [odb::dbShape]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set top_level [expr {max($top_level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  odb::dbWire_destroy $wire
}
set channel [open $eco_dir/eco_layers.txt w]
puts $channel M$top_level
close $channel
puts "eco metal: the changed nets were routed up to M$top_level"
set channel [open $eco_dir/eco_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
puts "eco metal: [llength $changed] nets to reroute"

write_def $eco_dir/eco_patched.def
write_db $eco_dir/eco_patched.odb
puts "eco metal: patched layout in $eco_dir/eco_patched.def"
