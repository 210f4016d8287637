# Velourite-LLX netlist from a layout database

set database $::env(LAYOUT_DB)
set netlist $::env(NETLIST)

# Load the layout
read_db $database
puts "write netlist: [llength [[ord::get_db_block] getInsts]] instances in $database"

# Write the logic only
# Tap and fill cells have no Liberty view, so the equivalence check could not
# read them.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $netlist
puts "write netlist: $netlist"
