# ssf timing ECO on the routed block

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# Rounds
# The first round repairs the detailed route (5_2_route) into 5_3_eco. A
# round's repair judges the nets it changes from placement, and its route
# can land a few endpoints short of that estimate: run 40's first round
# ended at -11.7 ps of setup at SS on 34 endpoints and -2.6 ps of hold at
# FF after an estimate of +8.6 ps. A second round (SSF_ECO_FROM=5_3_eco,
# SSF_ECO_TO=5_4_eco) repairs those on the first round's extraction, and
# passes the database on unchanged when the first round left nothing to do.
set eco_from [expr {[info exists ::env(SSF_ECO_FROM)] ? $::env(SSF_ECO_FROM) : "5_2_route"}]
set eco_to [expr {[info exists ::env(SSF_ECO_TO)] ? $::env(SSF_ECO_TO) : "5_3_eco"}]
read_stage $eco_from

set block [ord::get_db_block]

# Parasitics of the routed block
# The detailed route stage extracts them after writing its database, since
# extraction drops the router's patches. ASAP7 has one extraction rule set,
# so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/$eco_from.spef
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

# A round with nothing to repair passes the database on.
proc worst_of {corners path_delay} {
  set worst 1.0
  foreach corner $corners {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
sta::with_output_to_variable limit_report {report_check_types -max_slew -max_capacitance -violators}
if {$eco_from ne "5_2_route" && [worst_of slow max] >= 0 && [worst_of {slow fast} min] >= 0
    && ![regexp {VIOLATED} $limit_report]} {
  puts "ECO: nothing to repair after $eco_from, database passed on"
  write_db $build_dir/$eco_to.odb
  file copy -force $build_dir/reports/$eco_from.spef $build_dir/reports/$eco_to.spef
  exit
}

# Clock leaves towards the mean, before the repair sees the clock (see
# flow/eco_clock.tcl)
source [file join [file dirname [info script]] eco_clock.tcl]

# Cells as routed
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Names of a net's pins, sorted, to find the nets that the repair rewired
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Guides of the routed block
# The detailed route follows the guides of the global route stage. They are
# kept here, so that every net that the repair leaves alone is routed again
# on the same guides, and its delay stays near the routed figure.
set saved_guides [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides $name $guides
  dict set pins_before $name [net_pins $net]
}
puts "ECO: guides of [dict size $saved_guides] nets kept"

# Wires
# repair_timing judges a block whose every net has wires as routed: it then
# takes its parasitics source to be the detailed route, whatever estimate
# was made before, and rebuffers a net on the global router's routes, which
# this session has not made. In run 49 the second round crashed there, with
# signal 11 in the global router's getPinGridPositions under a setup
# rebuffer, and with -skip_buffering it crashed too. The block is routed
# again in full below, so every wire goes here, before repair; the
# extraction read above is what the timing of every net rests on, and with
# the wires gone repair estimates the nets it changes from placement.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
if {[design_is_routed]} {
  error "ECO: the block still counts as routed after its wires were removed"
}
puts "ECO: wires of $removed nets removed before repair"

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
  read_spef -corner $corner $build_dir/reports/$eco_from.spef
}

# Nets near the slew limit on the extracted parasitics
# Repair judges a net that it changes from its placement estimate, and the
# ECO's route can take such a net longer than before. Run 38's worst setup
# path ran through the net of the buffer place11271 (28 loads over 28 x 45
# um): its extracted slew was 302 ps before the ECO, repair then judged it
# from placement, and after the ECO's route it was 390 ps, the only slew miss
# of that run and 53 ps of setup. So the nets are listed here, while every
# net has its extracted parasitics, and again after repair below.
set slew_limit 320.0
set slew_share 0.9
proc slew_violator_nets {} {
  set_max_transition [expr {$::slew_share * $::slew_limit}] [current_design]
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition $::slew_limit [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "ECO slew pass: no pin $pin_name in the slew report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}
set extracted_slew_nets [slew_violator_nets]
puts "ECO slew pass: [llength $extracted_slew_nets] nets at 90% of the slew limit on the extracted parasitics"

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
set cfg_at_core [at_mean_arrival core_clk]
# Margins
# Register-to-register paths are repaired to 10 ps of hold. Sign-off of run
# 46 read 3.9 ps at FF after a margin of 5 ps here, and flat timing at the
# chip level reads hold inside a block a few ps worse than the block alone.
# Input ports keep 5 ps: their minimum budget of 0 ps is already the bound
# that the integration notes give the chip, and the 10 ps margin of run 47
# put hold buffers on root-port inputs that took their setup from +11.1 to
# +5.0 ps. For the repair only, every data input's minimum delay is raised
# by the difference, against the same reference pins that the constraints
# chose, and then set back.
set hold_margin 10
set port_hold_margin 5
set port_relief [expr {$hold_margin - $port_hold_margin}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $cfg_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
# A minimum delay set without -add_delay replaces the one of its clock and
# keeps the maximum, and one set with it keeps the smaller of the two, so
# the cfg inputs' core_clk delay is made here at the raised value and
# merged back to 0 after the repair.
proc set_port_min_delays {delay} {
  global core_inputs cfg_inputs cfg_at_core
  set_input_delay {*}$::core_outside -min $delay $core_inputs
  set_input_delay {*}$::cfg_outside -min $delay $cfg_inputs
  set_input_delay {*}$cfg_at_core -min $delay -add_delay $cfg_inputs
}
set setup_before [worst_of slow max]
set_port_min_delays $port_relief
if {abs([worst_of slow max] - $setup_before) > 1e-15} {
  error "ECO: raising the input minimum delays moved setup from $setup_before to [worst_of slow max]"
}
report_corners "input minimum delays raised by $port_relief ps:"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap
set_case_analysis 0 [get_ports scan_en]
set_port_min_delays 0

# Slew on the routed parasitics
# repair_design judges the nets it examines from their placement estimate,
# and it left nets whose extracted slew was over the library's 320 ps (run
# 34: the scan-out net of u_rob.capture_data[48] at 394 ps before the ECO
# and 399 ps after it, and four nets between 298 and 319 ps that the ECO's
# route took over the limit). Every net that reaches 90% of the limit on
# any pin, on the extracted parasitics before repair or on the mixed ones
# after it, is mended here. Clock nets and nets with a port are left out.
# A net driven by a gate or a register, if still near the limit after
# repair, gets a buffer beside its driver, which then drives the long wire.
# A net driven by a buffer or inverter, unless repair rewired it and judged
# it mended, has its loads split in two halves across the longer side of
# their bounding box, each half driven by a new buffer at its centre, so
# the driver sees two short wires; with one load it gets a repeater halfway
# to it. A buffer at such a driver only slows the
# tree (a trial on run 34's scan enable tree took its registers from 298
# to 441 ps), and a larger driver did not suffice (place11271 of run 38
# went from 302 to 286 ps as BUFx12f, against the 288 ps aimed at).
# The new buffers take the driver's threshold voltage.
set dbu [$block getDbUnitsPerMicron]
set repaired_slew_nets [slew_violator_nets]
set slew_nets [lsort -unique [concat $extracted_slew_nets $repaired_slew_nets]]
proc vt_suffix {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return R
}
set slew_buffers 0
set slew_splits 0
foreach net_name $slew_nets {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    puts "ECO slew pass: $net_name is gone after repair"
    continue
  }
  if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0} {
    continue
  }
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  set vt [vt_suffix [$driver_master getName]]
  if {![regexp {^(BUF|INV|HB)} [$driver_master getName]]} {
    if {[lsearch -exact $repaired_slew_nets $net_name] < 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net $net_name -buffer_cell BUFx4f_ASAP7_75t_$vt \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_buffer$slew_buffers -net_name eco_slew_net$slew_buffers
    puts "ECO slew pass: buffer at the driver of $net_name"
    incr slew_buffers
    continue
  }
  # A net that repair rewired, most often by a buffer of its own, is left
  # to that repair unless its estimate is still near the limit.
  if {[lsearch -exact $repaired_slew_nets $net_name] < 0
      && (![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne [net_pins $db_net])} {
    puts "ECO slew pass: $net_name was rewired by repair"
    continue
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "ECO slew pass: no timing pin for a load of $net_name"
      }
      lappend loads [list $pin $x $y]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [lindex $loads 0] pin x y
    insert_buffer -net $net_name -buffer_cell BUFx4f_ASAP7_75t_$vt -load_pins [list $pin] \
      -location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]] \
      -buffer_name eco_slew_buffer$slew_buffers -net_name eco_slew_net$slew_buffers
    puts "ECO slew pass: repeater halfway on $net_name ([format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]] um)"
    incr slew_buffers
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set n [llength $group]
    insert_buffer -net $net_name -buffer_cell BUFx4f_ASAP7_75t_$vt \
      -load_pins [lmap load $group {lindex $load 0}] \
      -location [list [expr {double($sum_x) / $n / $dbu}] [expr {double($sum_y) / $n / $dbu}]] \
      -buffer_name eco_slew_buffer$slew_buffers -net_name eco_slew_net$slew_buffers
    incr slew_buffers
  }
  puts "ECO slew pass: loads of $net_name ([llength $loads], [format %.1f [expr {double($width) / $dbu}]] x [format %.1f [expr {double($height) / $dbu}]] um) split in two"
  incr slew_splits
}
puts "ECO slew pass: [llength $slew_nets] nets at 90% of the slew limit, $slew_buffers buffers, $slew_splits nets split"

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
# Routes of only the changed nets, with every other wire kept, failed on
# this block in runs 26 to 33. The router keeps the trunk rule's
# spacing only while it routes a trunk net, so new wires beside kept trunk
# wires broke it where sign-off's routing check looked and the router did
# not (131 violations in run 26); routing the trunk nets again with them
# left violations that windows around them did not clear (run 30); and
# routes held below the clock layers stopped on pins without access and did
# not converge (runs 32 and 33). A full route after a new global route of
# the block met every check but moved slack (run 24: -100.7 ps after an
# estimate of -0.2 ps), because the new global route took other paths for
# the west-edge input nets. So the block is routed again in full here, on
# the guides of the global route stage for every net whose pins the repair
# left as they were, and on a new global route for the rest.
# A cell that only changed its threshold voltage, in place, keeps the
# pins of its old master, so its nets keep their guides too. In run 34 a
# VT swap of one load sent rp_bvalid's net to a new global route with 2.7
# times the wire capacitance, and its slew went from 97 to 339 ps.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed_names [dict create]
set vt_swaps 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [vt_base [dict get $masters_before $name]] eq [vt_base [[$inst getMaster] getName]]
      && [dict get $places_before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr vt_swaps
    continue
  }
  dict set changed_names $name 1
}
puts "ECO: $vt_swaps cells changed only their threshold voltage in place"
set kept {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {!$moved} {
      lappend kept $net
      continue
    }
  }
  incr rerouted
}
puts "ECO: [llength $kept] nets keep their guides, $rerouted take a new global route"

# Every wire went before the repair (see above), the clock tree's too, so
# that each net is routed with the rules of its neighbours in place, and the
# global router, which passes over a net that still has wires, routes them
# all. The new global route gives every net guides, and the kept nets then
# get theirs back.
# That global route of the whole block ended with 58 edges over capacity on
# M4 to M6 in run 35 (GRT-0116), where the route stage's had none. It is
# allowed here, because all but a few hundred nets get the route stage's
# guides back, and the detailed route reports what remains.
global_connect
set_routing_resources
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt -verbose
set tech [ord::get_db_tech]
foreach net $kept {
  $net clearGuides
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    # A guide without a via layer takes its own layer, since the
    # database does not take an empty one.
    set via [$tech findLayer [expr {$via_layer eq "" ? $layer : $via_layer}]]
    set new [odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
}
unset saved_guides

# The detailed route is that of the route stage.
set drc_report $build_dir/reports/${eco_to}_drc.rpt
file delete -force $drc_report
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "ECO: $violations router violations"

if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
write_db $build_dir/$eco_to.odb

# Timing after the round, from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/$eco_to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/$eco_to.spef
}
report_corners after
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -violators

