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
# the global router's callback, so the guides are cleared first and made
# again after legalization. The extraction is read again on top, so every
# other net keeps it.
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/5_2_route.spef
}

# Repair
# Buffer removal and pin swaps are left out, because they rewire nets
# without a new or resized cell that would mark them for routing, and gate
# cloning for the reason given in the clock tree stage. As in the clock
# tree stage, scan_en is free only for hold repair.
# Run 6 routed its ECO 15 ps slower than the placement estimate of the
# changed nets, and setup repair keeps that much margin.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp
# The shift mode budgets the cfg_* inputs and scan_in[15] against
# core_clk, whose mean arrival is earlier than that of cfg_clk, so hold
# repair sees them against both clocks.
set cfg_inputs [concat [get_ports -filter "direction == input" cfg_*] [get_ports {scan_in[15]}]]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $cfg_inputs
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

# Nets to route again
# Every net on a pin of a new or resized cell loses its wires. The rest,
# the clock tree among them, keep the detailed route as it was. Clock nets
# keep theirs in every route short of a full one (below).
proc destroy_wires {nets {keep_clocks 1}} {
  set removed 0
  foreach net $nets {
    if {$keep_clocks && ([$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK")} {
      continue
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: wires of [destroy_wires [dict values $touched]] of [dict size $touched] changed nets removed"

# Routing
# The guides are made again for every net, since repair needed them
# cleared. Nets that still have wires keep them in detailed routing.
# The router keeps the trunk rule's spacing only while it routes a trunk
# net, so new wires beside kept trunk wires on M5 to M7 broke it in run 26
# (131 violations that sign-off's routing check found and the router did
# not report). Routing the trunk nets again with the changed nets (run 30)
# left M5 shorts and rect-only violations that the windows did not clear.
# Signal nets routed here therefore get guides on M2 to M4 only, below the
# clock layers, and clock nets keep their wires. The upper layers get no
# capacity rather than leaving the layer range, because the router stops
# on a kept wire outside its range (DRT-0415). Global route then sees every
# net on the lower layers, so it may end with overflow.
global_connect
set_routing_resources
set_global_routing_layer_adjustment M5-M7 1.0
pin_access
global_route -congestion_iterations 100 -allow_congestion

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets on the cells around one instance
proc neighbour_nets {inst margin} {
  set box [$inst getBBox]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# The router can stop with DRT-1231 on a pin whose access a new cell or a
# kept wire now blocks (u_wbuf.in_data[229]/SI in run 9). The error text
# reaches only the log, so the pin is read from there, the nets on the cells
# around it lose their wires, and the route is run again after a new global
# route. Without it, the second route of run 30 left the nets whose wires
# had been removed for the first one unrouted (12,800 um of wire short of
# the block's), and only the windows' global route gave them guides again.
# A route that still stops makes way for the full route below.
proc route_changed_nets {report passes} {
  global build_dir
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {$attempt > 1} {
      global_route -congestion_iterations 100 -allow_congestion
    }
    file delete -force $report
    if {![catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]} {
      return 1
    }
    puts "ECO: detailed route stopped: $message"
    flush stdout
    set pins {}
    set log $build_dir/logs/5_3_eco.log
    if {[file exists $log]} {
      set file [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
      close $file
    }
    if {[llength $pins] == 0} {
      return 0
    }
    set name [lindex $pins end]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
      puts "ECO: pin $name not found"
      return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "ECO: wires of [destroy_wires [neighbour_nets [$iterm getInst] [expr {2 * $dbu}]]] nets around $name removed"
  }
  return 0
}

# The route of the changed nets runs 20 passes, and the violations it
# leaves are written to the report for sign-off's routing and drc checks.
# Routing the nets in them once more changed nothing (182 before and after
# in run 9, 213 in run 15), so that step is gone. In run 17 the route of the
# changed nets left nets unrouted, so a route that stops or leaves an
# unrouted net gives way to a full route of the block, as in run 9, where
# it finished with 182 violations. (In run 15, with the new cells padded,
# the full route's global route stopped on congestion, GRT-0116.) A route
# of the changed nets that finishes with violations gives way too: in run
# 19 one that ended with 118 left three clock leaf nets open and 17 shorts
# that sign-off's routing and LVS checks found, while the full route of
# run 9, whose report listed 182, passed both.
set drc_report $build_dir/reports/5_3_eco_drc.rpt
set finished [route_changed_nets $drc_report 20]
set violations -1
if {$finished} {
  set violations [violation_count $drc_report]
  puts "ECO: $violations violations after the route of the changed nets"
}
# Windows around the violations
# The violations that the route of the changed nets leaves sit where new
# cells crowd the west-edge port logic and the SRAM pin edges (143 on run
# 21's ECO, 35 of them shorts on M2 within 10 um of the west edge), hemmed
# in by wires that the route keeps. Every net on a cell within 3 um of a
# violation loses its wires, as do the nets that the violation names, which
# may only pass over the window on the upper layers, and one more route of
# 30 passes gets the room around them. In run 24 that took 43 violations to
# 1, and a second round with windows of 5 um took that one to none in run
# 26. Only if that fails too does the block get a full route.
proc window_nets {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
  set nets [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  foreach {all x1 y1 x2 y2} $boxes {
    set x_low [expr {int($x1 * $dbu) - $margin * $dbu}]
    set y_low [expr {int($y1 * $dbu) - $margin * $dbu}]
    set x_high [expr {int($x2 * $dbu) + $margin * $dbu}]
    set y_high [expr {int($y2 * $dbu) + $margin * $dbu}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

foreach margin {3 5} {
  if {!$finished || $violations == 0} {
    break
  }
  puts "ECO: wires of [destroy_wires [window_nets $drc_report $margin]] nets within $margin um of $violations violations removed"
  set_routing_resources
  set_global_routing_layer_adjustment M5-M7 1.0
  pin_access
  global_route -congestion_iterations 100 -allow_congestion
  set finished [route_changed_nets $drc_report 30]
  if {$finished} {
    set violations [violation_count $drc_report]
    puts "ECO: $violations violations after the route of the windows"
  }
}

if {!$finished || $violations != 0 || ![design_is_routed]} {
  set all_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend all_nets $net
    }
  }
  puts "ECO: wires of [destroy_wires $all_nets 0] nets removed for a full route"
  foreach net [$block getNets] {
    $net clearGuides
  }
  set_routing_resources
  global_route -congestion_iterations 100
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  puts "ECO: [violation_count $drc_report] violations after the full route"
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
report_check_types -max_slew -max_capacitance -violators
