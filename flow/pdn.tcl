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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The first M7 pair sits at the west edge of the core, so the cells there and
# the reorder-buffer macros each have a pair within a few microns. The pitch
# also puts a pair over the write-buffer macro column.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.3

# M8 and M9 carry no signals, so they are mostly metal. A strap of 2 um is
# the widest M8 allows and needs 1 um to its neighbour. The M9 pitch divides
# the 25 um bump spacing, and the gap to the next pair is wider than the gap
# within a pair, so each VDD strap has one nearest VSS strap to centre a bump
# column on. The M9 offset keeps the first VDD bump column at x = 19.46 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays here break the cut spacing rules of V6 and V8, so
# their cuts are spread to the pitches that pass the decks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring their supplies out as M4 stripes. Each draws about 8 mW
# through a column only 8.4 um wide, which the core M5 straps cross once or
# twice. The macro grid adds its own dense M5 straps, and the core M6 straps
# at 5.4 um take the current across to M7.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Connectivity
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_4_pdn.odb
