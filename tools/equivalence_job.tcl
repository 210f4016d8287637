# Velourite-LLX equivalence job

lassign $argv work_dir layout_netlist removed_ports budget threads
set liberty_files [lrange $argv 5 end]
set inputs $work_dir/inputs

# Read the netlist
set source [open $layout_netlist r]
set text [read $source]
close $source

# Take the scan outputs off the header
# The reference has no scan outputs, because the RTL ties them to zero until
# the chains are stitched.
if {![regexp -indices {module\s+velourite_llx\s*\(([^;]*)\);} $text header ports]} {
  puts stderr "equivalence: no module velourite_llx in $layout_netlist"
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

# Declare them as plain wires
foreach port $removed_ports {
  set pattern [format {^(\s*)output(\s+\[[0-9:]+\])?\s+%s\s*;} $port]
  if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
    puts stderr "equivalence: no output $port in $layout_netlist"
    exit 1
  }
}

# Strip tap and fill cells, which have no Liberty view
set physical_count [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n} $text "" text]

# Write the copy
set netlist [open $inputs/netlist.v w]
puts -nonewline $netlist $text
close $netlist
puts "equivalence: $inputs/netlist.v without [join $removed_ports {, }] and $physical_count tap and fill cells"

# Write the job
# Four clocks meet in the design, so the pulse rule must be off, which leaves
# glitches and clock crossings unchecked here. Scan enable is held low to make
# every scan flop act as a plain flop.
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/reference.v inputs/reference.v.boxes}]"
puts $job "  - [quoted {inputs/netlist.v inputs/reference.v.boxes}]"
puts $job "verilog_design1_top: velourite_llx"
puts $job "verilog_design2_top: velourite_llx"
puts $job "liberty_files: [quoted $liberty_files]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted {core_clk lnk_clk hst_clk scan_clk}]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: [quoted {inputs/stages}]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equivalence: job in $work_dir/job.yaml"
