# ssf timing ECO on the routed block

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_stage 5_2_route

set block [ord::get_db_block]

# Parasitics of the routed block
# The detailed route stage extracts them after writing its database, since
# extraction drops the router's patches. ASAP7 has one extraction rule set,
# so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/5_2_route.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

report_corners before
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# Cells as routed
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Parasitics of new nets
# Repair estimates the nets it changes from placement. While the routed
# block's guides are loaded it builds them from global routes instead, and
# stopped with RSZ-0074 (a route that reached one pin of two) or crashed in
# the global router's callback, so the guides are cleared first. The
# extraction is read again on top, so every other net keeps it.
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/5_2_route.spef
}

# Repair
# Buffer removal and pin swaps are left out, because they rewire nets
# without a new or resized cell that would mark them for routing. As in
# the clock tree stage, scan_en is free only for hold repair.
# Run 6 routed its ECO 15 ps slower than the placement estimate of the
# changed nets, and setup repair keeps that much margin.
repair_design
repair_timing -setup -setup_margin 15 -skip_buffer_removal -skip_pin_swap -skip_last_gasp
# The shift mode budgets the cfg_* inputs against core_clk, whose mean
# arrival is earlier than that of cfg_clk, so hold repair sees them against
# both clocks.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay [get_ports -filter "direction == input" cfg_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -skip_buffer_removal -skip_pin_swap
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

puts "ECO: [llength $changed] new or resized cells"

# Routing
# An incremental route of the changed nets stopped with DRT-1231 on a pin of
# an untouched net (run 5), and another left 299 violations in a crowded
# patch of M2 after 64 passes (run 6), where the full route of the same
# block had cleared in seven. Every signal wire is therefore removed and the
# block is routed again in full from a fresh global route.
if {[llength $changed] > 0} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "ECO: wires of $removed nets removed"

  global_connect
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -congestion_iterations 100
  detailed_route \
    -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
write_db $build_dir/5_3_eco.odb

# Timing after the round, from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/5_3_eco.spef
}
report_corners after
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
