# Velourite-LLX equivalence job across memory clock gates

set work_dir [lindex $argv 0]
set options [dict create -top velourite_llx -netlist "" -removed "" -shells "" -renames "" \
  -clocks "" -constants "" -clock_gates "" -hints "" -budget 900 -threads 4]
set liberty_files {}
foreach {name value} [lrange $argv 1 end] {
  if {$name eq "-lib"} {
    lappend liberty_files $value
  } elseif {[dict exists $options $name]} {
    dict set options $name $value
  } else {
    puts stderr "equivalence: unknown option $name"
    exit 1
  }
}
set top [dict get $options -top]
set inputs $work_dir/inputs
file mkdir $inputs

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Copy the netlist without the removed outputs and the tap and fill cells
set netlist_path [dict get $options -netlist]
if {$netlist_path ne ""} {
  set text [read_text $netlist_path]
  set removed_ports [dict get $options -removed]
  if {[llength $removed_ports] > 0} {
    if {![regexp -indices [format {module\s+%s\s*\(([^;]*)\);} $top] $text header ports]} {
      puts stderr "equivalence: no module $top in $netlist_path"
      exit 1
    }
    set port_names {}
    foreach port [split [string range $text {*}$ports] ","] {
      set port [string trim $port]
      if {[lsearch -exact $removed_ports $port] < 0} {
        lappend port_names $port
      }
    }
    set text [string replace $text {*}$header "module $top ([join $port_names ",\n    "]);"]
    foreach port $removed_ports {
      set pattern [format {^(\s*)output(\s+\[[0-9:]+\])?\s+%s\s*;} $port]
      if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
        puts stderr "equivalence: no output $port in $netlist_path"
        exit 1
      }
    }
  }
  set physical_count [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n} $text "" text]
  write_text $inputs/netlist.v $text
  puts "equivalence: $inputs/netlist.v without [join [concat $removed_ports tap fill] {, }] ($physical_count cells)"
}

# Give the reference's macro clock gates the names of the netlist's gates
# A gate inside a macro shell carries the macro's path, and the register
# search pairs gates by name first, so unlike names leave it without a
# relation between the registers.
set renames [dict get $options -renames]
if {[llength $renames] > 0} {
  set text [read_text $inputs/reference.v]
  foreach pair $renames {
    lassign [split $pair =] from to
    set count [regsub -all "\\.[string map {. \\.} $from] " $text ".$to " text]
    puts "equivalence: $count reference instances *.$from named *.$to"
  }
  write_text $inputs/reference.v $text
}

# Add the candidate's macro shells
set candidate_files [list inputs/netlist.v]
set shells [dict get $options -shells]
if {$shells ne ""} {
  file copy -force $shells $inputs/shells.v
  lappend candidate_files inputs/shells.v
}
lappend candidate_files inputs/reference.v.boxes

# Copy the hints, with the shells and boxes added to each stage
# The stages name the macros but define none, and a stage that can't be read
# drops out of the ladder.
set hints [dict get $options -hints]
if {$hints ne ""} {
  file delete -force $inputs/stages
  file copy $hints $inputs/stages
  if {$shells ne ""} {
    set added "\n[read_text $inputs/shells.v]\n[read_text $inputs/reference.v.boxes]"
    set stage_count 0
    foreach stage [glob -nocomplain $inputs/stages/*.v] {
      set channel [open $stage a]
      puts -nonewline $channel $added
      close $channel
      incr stage_count
    }
    puts "equivalence: shells and boxes added to $stage_count stages"
  }
}

# Write the job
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
puts $job "  - [quoted $candidate_files]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: [quoted $liberty_files]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted [dict get $options -clocks]]"
puts $job "control_rule: off"
set constants [dict get $options -constants]
if {[llength $constants] > 0} {
  set pairs {}
  foreach pair $constants {
    lassign [split $pair =] name value
    lappend pairs "$name: $value"
  }
  puts $job "constants: {[join $pairs {, }]}"
}
if {[dict get $options -clock_gates] ne ""} {
  puts $job "clock_gates: [dict get $options -clock_gates]"
}
if {$hints ne ""} {
  puts $job "hints: [quoted {inputs/stages}]"
}
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -budget]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equivalence: job in $work_dir/job.yaml"
