# ssf power grid

source [file join [file dirname [info script]] load.tcl]
read_stage 2_3_tapcell

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 carry the cell current up from the rails, M7 only joins M6 to
# M8, and M8 and M9 spread it from the bumps. Signals keep M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# The offsets centre the M7 to M9 strap pairs on the core. From the core's
# corner, the last pair stopped 18.5 um short of the east edge and 20 um
# short of the north edge, so the mesh port registers and the granule tables
# hung on M5 and M6 alone.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 11.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 12.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 11.9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays here break the cut spacing rules of V6 and V8, so
# their cuts are spread to the pitches that pass the decks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring their supplies out as M4 stripes, which the core M5 straps
# cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Connectivity
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_4_pdn.odb
