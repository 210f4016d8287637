# Velourite-LLX scan flop swap

source flow/open.tcl
load_stage power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Swap every DFFHQN for the SDFH of the same drive and flavor
# The kit's SDFH has the same QN polarity as DFFHQN, so the logic is
# unchanged. The reset synchronizer flops are DFFASRHQN and stay off the
# chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped for scan flops"

global_connect

save_stage scan_swap
