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

# Join the test enable of every synthesized clock gate to scan_en
# Synthesis ties these low, and shift mode needs every gate open. Tie cells
# left without a load go.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [$driver getInst]
      }
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr joined
}
set removed 0
foreach tie [lsort -unique $ties] {
  set output [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan swap: $joined clock gate test enables joined to scan_en, $removed tie cells removed"

global_connect

save_stage scan_swap
