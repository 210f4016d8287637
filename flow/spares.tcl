# Velourite-LLX spare cells

source flow/open.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Spare group contents
# Each group holds gates for small logic changes and one flop, with every
# input on the group's own tie cell. The flop takes its region's gated clock
# so that a metal-only change needs no new clock wiring.
set group_cells {
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  nand_0 NAND2x1_ASAP7_75t_L
  nand_1 NAND2x1_ASAP7_75t_L
  nor_0 NOR2x1_ASAP7_75t_L
  nor_1 NOR2x1_ASAP7_75t_L
  aoi_0 AOI22xp5_ASAP7_75t_L
  oai_0 OAI22xp5_ASAP7_75t_L
  flop_0 DFFHQNx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# Share of the logic cells, spread over the regions by flop count
set spare_share 0.01
set least_groups 8
set regions {gen tx rx fifo ctrl}

# Find each region's flops behind its gate
proc region_flops {region} {
  set gate [$::block findInst u_gate_${region}.u_icg]
  if {$gate eq "NULL"} {
    error "spares: no clock gate u_gate_${region}.u_icg"
  }
  set net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  list $net $flops
}

# Count the logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
  }
}
set group_size [expr {[dict size $group_cells] + 1}]
set total_groups [expr {int(round($spare_share * $logic_cells / $group_size))}]
puts "spares: $logic_cells logic cells, $total_groups groups of $group_size cells"

set region_nets {}
set region_flop_lists {}
set flop_total 0
foreach region $regions {
  lassign [region_flops $region] net flops
  dict set region_nets $region $net
  dict set region_flop_lists $region $flops
  incr flop_total [llength $flops]
}

# Pick group sites from the region's flops
# The region's bounding box is cut into a grid, and each grid cell that
# holds flops of the region gives the mean location of those flops. Sites
# therefore follow the region's real shape, whatever the box holds besides.
proc group_sites {flops count} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  # Grow the grid until enough of its cells hold flops
  for {set side 1} {$side < 64} {incr side} {
    set columns [expr {max(1, int(round($side * sqrt(double($width) / $height))))}]
    set rows [expr {max(1, int(round($side * sqrt(double($height) / $width))))}]
    set sums {}
    foreach x $xs y $ys {
      set column [expr {min($columns - 1, int(($x - $x_low) * $columns / ($width + 1)))}]
      set row [expr {min($rows - 1, int(($y - $y_low) * $rows / ($height + 1)))}]
      set key [expr {$row * $columns + $column}]
      if {[dict exists $sums $key]} {
        lassign [dict get $sums $key] n sum_x sum_y
        dict set sums $key [list [incr n] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      } else {
        dict set sums $key [list 1 $x $y]
      }
    }
    if {[dict size $sums] >= $count} {
      break
    }
  }
  # Keep the fullest grid cells
  set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $sums {list $key [lindex $value 0]}]]
  set sites {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign [dict get $sums [lindex $entry 0]] n sum_x sum_y
    lappend sites [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
  }
  return $sites
}

# Create one group at a site
proc create_group {region index site clock_net} {
  lassign $site x y
  set prefix u_spare_${region}_${index}
  set tie_net [odb::dbNet_create $::block spare_${region}_${index}_tie]
  set tie [odb::dbInst_create $::block [$::db findMaster $::tie_master] ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  foreach {name master_name} $::group_cells {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    lappend placed $inst
  }
  # Stack the group in a small block around the site
  set column 0
  set row 0
  foreach inst $placed {
    $inst setLocation [expr {$x + $column * 1400}] [expr {$y + $row * 270}]
    $inst setPlacementStatus PLACED
    incr row
    if {$row == 4} {
      set row 0
      incr column
    }
  }
  return $placed
}

# Place the groups region by region
set created 0
foreach region $regions {
  set flops [dict get $region_flop_lists $region]
  set count [expr {max($least_groups, int(round(double($total_groups) * [llength $flops] / $flop_total)))}]
  set sites [group_sites $flops $count]
  set index 0
  foreach site $sites {
    foreach inst [create_group $region $index $site [dict get $region_nets $region]] {
      incr created
      set name [$inst getName]
      # Keep the gates and ties through every repair
      # The flops stay free, because the tree builder must connect them.
      if {![string match *_flop_* $name]} {
        set_dont_touch [get_cells $name]
      }
    }
    incr index
  }
  puts "spares: $region, $index groups over [llength $flops] flops"
}
set_dont_touch [get_nets spare_*_tie]
global_connect
puts "spares: $created cells"

save_stage spares
