# Leakage of a layout at one corner

source [file join [file dirname [info script]] kit.tcl]

set def_file [check_input CHECK_DEF]
set corner [check_input CHECK_CORNER ss]
puts "leakage: $def_file at corner $corner"
read_kit_lefs
read_kit_liberty $corner
read_def [check_file $def_file]

# Report the power with no activity, which leaves leakage exact
set_power_activity -global -activity 0.0
report_power
