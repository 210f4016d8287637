# Velourite-LLX power grid

source flow/open.tcl
load_stage floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M8 and M9 carry the block's supply pins for the chip top.
define_pdn_grid -name core -starts_with POWER -pins {M8 M9}

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Straps on M5 to M9
# Sized by the static drop with the specified SRAM powers: the first grid
# (M5 and M6 at 10.8 um, M7 at 21.6 um, M8 and M9 1.6 um wide at 32 um)
# dropped 9.6% on VDD and 11.2% on VSS, most of it in the M6 straps and the
# M5 to M6 and M6 to M7 vias beside the link FIFOs. M5 takes wider straps
# for more cuts to M6, M6 twice the straps, M7 twice the straps, and M8 and
# M9 straps of the 2.0 um maximum width every 10.8 um.
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.096 -pitch $strap_pitch_m6 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing 0.5 -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -spacing 1.0 -pitch $strap_pitch_top -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -spacing 1.0 -pitch $strap_pitch_top -offset 4.0

# Vias between the layers
# The default via arrays break the kit's cut spacing above M6, so the M6 to
# M7 and M8 to M9 connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros bring their supply pins as M4 bars across their width. Straps on
# M5 pick them up and join the core straps on M6, which pass over them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.0 1.0} -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage power
