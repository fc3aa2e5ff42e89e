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

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Repair
# Buffer removal and pin swaps are left out, because they rewire nets
# without a new or resized cell that would mark them for routing. As in
# the clock tree stage, scan_en is free only for hold repair.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap -skip_last_gasp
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

# Wires of every net on a changed cell are removed, so that the router
# builds them afresh.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: [llength $changed] new or resized cells, $rerouted nets to route again"

global_route -end_incremental
global_connect
detailed_route \
  -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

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
