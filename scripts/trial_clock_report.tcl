# Clock arrivals and slack of a trial database at one corner (a diagnostic
# for judging clock-tree trials at global route, not a pass/fail check)
# Environment: SSF_DB, SSF_CORNER (SS or FF), SSF_SPEF (optional; without it
# the global routes in the database give the parasitics), PROJECT_HOME
#
# Prints setup and hold WNS, the spread of late clock arrivals over the
# core_clk flops, and how far the port registers sit from their mean. Port
# registers are taken here as the registers that end a timing path from a
# data input, or start one to a data output (clock, reset, scan, test and
# cfg_* ports left out); sign-off's own port list may differ by a few.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SSF_CORNER)
foreach vt {L R SL} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(SSF_DB)
set ::clock_tree_built 1
set ::env(SSF_SCAN_EN_FREE) 0
read_sdc $::env(PROJECT_HOME)/constraints/ssf_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SSF_SPEF)] && $::env(SSF_SPEF) ne ""} {
  read_spef $::env(SSF_SPEF)
} else {
  if {![grt::have_routes]} {
    error "$::env(SSF_DB) has no global routes and no SSF_SPEF is given"
  }
  set_routing_layers -signal M2-M7 -clock M5-M7
  estimate_parasitics -global_routing
}
puts [format "setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Late arrival at every core_clk flop (ps, the SDC's unit)
set arrival [dict create]
set sum 0.0
set missing 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    incr missing
    continue
  }
  dict set arrival [get_full_name [get_cells -of_objects $pin]] $late
  set sum [expr {$sum + $late}]
}
if {$missing > 0 || [dict size $arrival] == 0} {
  error "$missing core_clk flops without an arrival, [dict size $arrival] with one"
}
set mean [expr {$sum / [dict size $arrival]}]
set low 1e9
set high -1e9
dict for {name late} $arrival {
  set low [expr {min($low, $late)}]
  set high [expr {max($high, $late)}]
}
puts [format "core_clk flops %d: late arrival mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
  [dict size $arrival] $mean $low $high [expr {$high - $low}]]

# Port registers
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk|rst_n|scan_|test_mode|cfg_)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![regexp {^(scan_|cfg_)} [get_full_name $port]]} {
    lappend outputs $port
  }
}
set registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30] {
  lappend registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100 -slack_max 1e30] {
  set start [get_property $path_end startpoint]
  # a path from an input port to an output port starts on a port, not a register
  set cell [get_cells -quiet -of_objects $start]
  if {[llength $cell] == 1} {
    lappend registers [get_full_name $cell]
  }
}
set count 0
set over 0
set early 1e9
set late -1e9
foreach register [lsort -unique $registers] {
  if {![dict exists $arrival $register]} continue
  incr count
  set offset [expr {[dict get $arrival $register] - $mean}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
  if {abs($offset) > 45.45} {
    incr over
  }
}
puts [format "port registers %d: %.1f to %.1f ps from the flop mean, %d over 45.45 ps" $count $early $late $over]
