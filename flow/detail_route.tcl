# ssf detailed route

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_stage 5_1_grt

if {![grt::have_routes]} {
  error "5_1_grt has no global routes"
}

file mkdir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Router violations
set violations 0
if {[file exists $build_dir/reports/5_2_route_drc.rpt]} {
  set report [open $build_dir/reports/5_2_route_drc.rpt r]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations: $violations"

if {![design_is_routed]} {
  error "design has unrouted nets"
}

write_db $build_dir/5_2_route.odb
report_design_area

# Parasitics for the ECO stage
# Extraction drops the router's patches, so it comes after the database is
# written. ASAP7 has one extraction rule set for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/5_2_route.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
