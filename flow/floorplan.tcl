# Velourite-LLX floorplan

source flow/open.tcl

# Read the netlist
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
# Each plain flop counts at the size of the scan flop that replaces it.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: cells %.0f um2 with %.0f um2 of scan, macros %.0f um2" $cell_area $scan_growth $macro_area]

# Size the outline
set core_need [expr {($cell_area * (1.0 + $buffer_allowance) + $macro_area) / $utilization}]
set measured_width [expr {sqrt($core_need / $aspect_ratio) + 2 * $core_margin}]
set measured_height [expr {$aspect_ratio * ($measured_width - 2 * $core_margin) + 2 * $core_margin}]
lassign $first_outline first_width first_height
set target_width [expr {max($measured_width, $first_width)}]
set target_height [expr {max($measured_height, $first_height)}]

# Hold the outline fixed at RTL freeze
if {[info exists frozen_outline]} {
  lassign $frozen_outline target_width target_height
  puts [format "floorplan: frozen outline %.3f x %.3f um" $target_width $target_height]
}
puts [format "floorplan: measured outline %.1f x %.1f um, first outline %.1f x %.1f um" \
  $measured_width $measured_height $first_width $first_height]

# Snap the core to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
# A millionth of a site or row keeps an outline that is already whole, such as
# the frozen one, from gaining a row to rounding.
set core_sites [expr {int(ceil(($target_width - 2 * $core_margin) / $site_width - 1e-6))}]
set core_rows [expr {int(ceil(($target_height - 2 * $core_margin) / $row_height - 1e-6))}]
set die_width [expr {$core_sites * $site_width + 2 * $core_margin}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, %d rows of %d sites" $die_width $die_height $core_rows $core_sites]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro slots
# Coordinates are the lower left corners on the first outline. Bands on the
# north and east edges move with those edges if the outline grows.
set east [expr {$die_width - $first_width}]
set north [expr {$die_height - $first_height}]

# Place replay data in two groups of back-to-back pairs beside the corridor
set replay_slots {}
set replay_y [expr {185.0 + $north}]
foreach x {6.0 45.44} {
  lappend replay_slots [list $x $replay_y R0] [list [expr {$x + 16.72}] $replay_y MY]
}
foreach x {129.12 168.56} {
  lappend replay_slots [list [expr {$x + $east}] $replay_y R0] [list [expr {$x + 16.72 + $east}] $replay_y MY]
}

# Place the link FIFOs in three columns, pins west, transmit above receive
set tx_fifo_slots {}
set rx_fifo_slots {}
foreach x {162.92 176.28 189.64} {
  foreach y {97.0 126.05 155.1} {
    lappend tx_fifo_slots [list [expr {$x + $east}] $y R0]
  }
  foreach y {2.0 31.05 60.1} {
    lappend rx_fifo_slots [list [expr {$x + $east}] $y R0]
  }
}

# Stack the framing macros beside the transmit FIFO
set framing_slots [list [list [expr {136.28 + $east}] 97.0 R0] [list [expr {136.28 + $east}] 140.0 R0]]

# Pair each tag bank with its byte count bank along the south edge
set tag_slots {}
set count_slots {}
foreach x {19.5 54.08 88.66 123.24} {
  lappend tag_slots [list $x 2.0 R0]
  lappend count_slots [list [expr {$x + 16.72}] 2.0 MY]
}

# Stack the reference queues in west columns, pins east
# A mirrored register file's M4 pins end 24 nm short of its M4 supply
# stripes. Where an M5 track (12 nm plus multiples of 48 nm) crosses a pin,
# the router drops a via onto it whose enclosure comes too near the stripes.
# Each column's x is moved so that the nearest track falls in the 24 nm gap
# between stripe and pin, and every pin is reached by M4 from outside. At x
# 10.0 the track crossed the pins and left about 1,800 spacing violations.
proc on_pin_phase {x} {
  set phase 0.040
  expr {round(($x - $phase) / 0.048) * 0.048 + $phase}
}
set queue_slots {}
foreach x {10.0 23.5 37.0} {
  foreach y {46.0 80.7 115.4 150.1} {
    lappend queue_slots [list [on_pin_phase $x] $y MY]
  }
}

# Find macros by master and path
proc find_macros {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set macro_groups [list \
  replay_data fakeram_256x128 u_tx.* $replay_slots 8 \
  replay_framing fakeram_256x64 u_tx.* $framing_slots 2 \
  tag_table fakeram_256x64 u_rx.* $tag_slots 4 \
  byte_counts fakeram7_256x32 u_rx.* $count_slots 4 \
  reference_queues fakeregfile_128x64 g_ref* $queue_slots 0 \
  tx_fifo fakeregfile_64x64 u_tx_fifo.* $tx_fifo_slots 9 \
  rx_fifo fakeregfile_64x64 u_rx_fifo.* $rx_fifo_slots 9]

# Place each group in its slots
set placed_macros {}
foreach {group master_name path_pattern slots expected} $macro_groups {
  set names [find_macros $master_name $path_pattern]
  if {[llength $names] > [llength $slots]} {
    error "floorplan: $group has [llength $names] macros for [llength $slots] slots"
  }
  if {$expected > 0 && [llength $names] != $expected} {
    puts "floorplan: warning, $group has [llength $names] of $expected macros"
  }
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lappend placed_macros $name
  }
  puts "floorplan: $group, [llength $names] macros placed"
}

# Stop on any macro left unplaced
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    error "floorplan: macro [$inst getName] has no slot"
  }
}

# Check overlaps and the core edge
set core_box [$block getCoreArea]
set boxes {}
foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: $name lies outside the core"
  }
}
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "floorplan: $name_a overlaps $name_b"
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  error "floorplan: $overlaps macro overlaps"
}
puts "floorplan: [llength $placed_macros] macros placed, no overlap"

# Fix the macros
foreach name $placed_macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# Insert tap cells, with rows cut back from every macro by the halo
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Pin groups
proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}
set top [expr {$die_height}]
set corridor_x [expr {$core_clock_x + $east / 2.0}]

# Place the clock roots on the north edge
# Each pin has M7's least width on an M7 track (16 nm plus multiples of 64
# nm), inside the die: the width table allows no 64 nm wire, and M7 may only
# be drawn on its tracks.
proc on_m7_track {x} {
  expr {round(($x - 0.016) / 0.064) * 0.064 + 0.016}
}
set pin_y [expr {$top - 0.2}]
place_pin -pin_name core_clk -layer M7 -location [list [on_m7_track $corridor_x] $pin_y] -pin_size {0.032 0.4}
place_pin -pin_name scan_clk -layer M7 -location [list [on_m7_track [expr {$corridor_x - 4.0}]] $pin_y] -pin_size {0.032 0.4}
place_pin -pin_name lnk_clk -layer M7 -location [list [on_m7_track [expr {$die_width - 8.0}]] $pin_y] -pin_size {0.032 0.4}
place_pin -pin_name hst_clk -layer M7 -location [list [on_m7_track 8.0] $pin_y] -pin_size {0.032 0.4}

# Keep resets beside their clocks and scan controls at the centre
set_io_pin_constraint -pin_names core_rst_n -region top:[expr {$corridor_x + 3}]-[expr {$corridor_x + 8}]
set_io_pin_constraint -pin_names {scan_mode scan_en} -region top:[expr {$corridor_x - 12}]-[expr {$corridor_x - 6}]
set_io_pin_constraint -pin_names lnk_rst_n -region top:[expr {$die_width - 16}]-[expr {$die_width - 10}]
set_io_pin_constraint -pin_names hst_rst_n -region top:10-16

# Spread scan data along the north edge, clear of the corridor
set_io_pin_constraint -pin_names [port_names {scan_in[*]}] -region top:20-85
set_io_pin_constraint -pin_names [port_names {scan_out[*]}] -region top:[expr {$corridor_x + 20}]-[expr {$die_width - 20}]

# Put the link ports on the east edge, each beside its FIFO
set_io_pin_constraint -pin_names [port_names {lnk_tx_*}] -region right:97-183
set_io_pin_constraint -pin_names [port_names {lnk_rx_*}] -region right:2-88

# Put the host ports on the west edge
lassign $host_pin_span host_low host_high
set_io_pin_constraint -pin_names [port_names {hst_dn_* hst_up_* hst_reg_*}] -region left:$host_low-$host_high

# Place the pins, or copy them from an earlier release's layout
# A later release is a drop-in for the chip, so PIN_TCL (written by
# flow/pins_from_def.py) puts every pin exactly where that layout has it.
if {[info exists env(PIN_TCL)] && $env(PIN_TCL) ne ""} {
  set pin_tech [ord::get_db_tech]
  proc copy_pin {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: no port $name for its copied pin"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::pin_tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  source $env(PIN_TCL)
  puts "floorplan: pins copied from $env(PIN_TCL)"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
