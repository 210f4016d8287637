# Velourite-LLX release 1.2 routing of the changed nets

# The router rips up neighbours and trunks in an incremental route, whatever
# their wire type. This scratch session therefore holds every other net as a
# special net, its wires as fixed shapes near the patch and gone elsewhere, so
# that only the changed nets can be routed. Their wiring is then spliced into
# the patched DEF, where every other net keeps its release 1.1 wires.
source flow/config.tcl
set eco_dir $::env(ECO_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $eco_dir/eco_patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets and the window around their pins
set channel [open $eco_dir/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set margin 15000
set window {}
set top_layer 2
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$window eq {}} {
      set window $edges
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco route: [llength $changed] nets, window $window"

# Read the highest layer of the release 1.1 wiring of the changed nets
set channel [open $eco_dir/eco_layers.txt]
set top_layer [string trim [read $channel]]
close $channel
puts "eco route: routing on M2 to $top_layer, the layers that the changed nets used"

# Hold every other net as fixed shapes
set shape [odb::dbShape]
set held 0
set dropped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $changed $name] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lassign $window x0 y0 x1 y1
    set inside [expr {$box ne "NULL" && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
    if {$inside} {
      set special [odb::dbSWire_create $net ROUTED]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      incr held
    } else {
      incr dropped
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco route: $held nets held as fixed shapes, $dropped outside the window dropped"

# Route the changed nets alone
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
# Count the violations on the changed nets apart from those between held nets
set own 0
set held_only 0
set channel [open $eco_dir/eco_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set mine 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $changed $name] >= 0} {
        set mine 1
      }
    }
    if {$mine} {
      incr own
    } else {
      incr held_only
    }
  }
}
close $channel
puts "eco route: $own router violations on the changed nets, $held_only between held shapes"
if {$own > 0} {
  error "eco route: the changed nets do not route clean"
}

write_def $eco_dir/eco_routed_scratch.def
puts "eco route: routed nets in $eco_dir/eco_routed_scratch.def"
