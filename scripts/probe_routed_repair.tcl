# Setup repair on a routed block, with its wires kept or removed
# Run by scripts/probe_routed_repair.sh inside the flow's own make, on the
# routed database of the flow's example design gcd. The clock is tightened
# to 55% of its period so that setup repair tries buffer moves. PROBE_MODE
# "keep" repairs with every wire in place, as the ECO stage did up to run 49;
# "remove" destroys the wires first, as flow/eco.tcl does now.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef $::env(PROBE_DIR)/probe_$::env(PROBE_MODE).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set clock [lindex [all_clocks] 0]
create_clock -name [get_property $clock name] -period [expr {0.55 * [get_property $clock period]}] [get_ports clk]
if {$::env(PROBE_MODE) eq "remove"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "probe: design_is_routed [design_is_routed]"
# As in flow/eco.tcl: guides cleared, placement estimate, extraction on top
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement
read_spef $spef
repair_timing -setup -setup_margin 15 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
puts "probe: repair done"
