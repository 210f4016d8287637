# Velourite-LLX equivalence job of two netlists, register by register

lassign $argv work_dir golden_netlist candidate_netlist removed_ports budget threads
set liberty_files [lrange $argv 6 end]
set inputs $work_dir/inputs
file mkdir $inputs

# Copy a netlist without the scan outputs and the tap and fill cells
proc strip_netlist {source_path target_path removed_ports} {
  set source [open $source_path r]
  set text [read $source]
  close $source
  if {![regexp -indices {module\s+velourite_llx\s*\(([^;]*)\);} $text header ports]} {
    puts stderr "equivalence: no module velourite_llx in $source_path"
    exit 1
  }
  set port_names {}
  foreach port [split [string range $text {*}$ports] ","] {
    set port [string trim $port]
    if {[lsearch -exact $removed_ports $port] < 0} {
      lappend port_names $port
    }
  }
  set text [string replace $text {*}$header "module velourite_llx ([join $port_names ",\n    "]);"]
  foreach port $removed_ports {
    set pattern [format {^(\s*)output(\s+\[[0-9:]+\])?\s+%s\s*;} $port]
    if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
      puts stderr "equivalence: no output $port in $source_path"
      exit 1
    }
  }
  set physical_count [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n} $text "" text]
  set target [open $target_path w]
  puts -nonewline $target $text
  close $target
  puts "equivalence: $target_path without [join $removed_ports {, }] and $physical_count tap and fill cells"
}
strip_netlist $golden_netlist $inputs/golden.v $removed_ports
strip_netlist $candidate_netlist $inputs/netlist.v $removed_ports

# Write the job
# Both netlists keep the RTL's register names, so the registers are paired
# one to one and every next-state function is compared, with scan enable low.
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/golden.v}]"
puts $job "  - [quoted {inputs/netlist.v}]"
puts $job "verilog_design1_top: velourite_llx"
puts $job "verilog_design2_top: velourite_llx"
puts $job "liberty_files: [quoted $liberty_files]"
puts $job "registers: paired"
puts $job "clock: [quoted {core_clk lnk_clk hst_clk scan_clk}]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[info exists env(EQUIVALENCE_CLOCK_GATES)] && $env(EQUIVALENCE_CLOCK_GATES) ne ""} {
  puts $job "clock_gates: $env(EQUIVALENCE_CLOCK_GATES)"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equivalence: paired job in $work_dir/job.yaml"
