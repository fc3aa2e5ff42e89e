# Clock insertion and skew per sink group, one corner per session
# Environment: SSF_DB (routed or clock-tree database), SSF_CORNER (SS or FF), SSF_SPEF (optional), PROJECT_HOME
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SSF_CORNER)

# Libraries of one corner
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
read_sdc $::env(PROJECT_HOME)/constraints/ssf_func.sdc
if {[info exists ::env(SSF_SPEF)] && $::env(SSF_SPEF) ne ""} {
  read_spef $::env(SSF_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
report_wns > /dev/null

# Sink groups
set sinks [dict create flops {} macros {} divided {}]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set clock [get_property [lindex $clocks 0] full_name]
  if {[string match fake* $master]} {
    dict lappend sinks macros $pin
  } elseif {$clock eq "cfg_clk"} {
    dict lappend sinks divided $pin
  } else {
    dict lappend sinks flops $pin
  }
}

# Limits in ps: skew, insertion
set limits {flops {80 350} macros {{} 350} divided {80 420}}
set failed 0
set means [dict create]

# Skew is taken between the mid-points of early and late arrival, so that the
# 5% derate does not count as skew; insertion is the latest arrival.
puts [format "%-8s %-8s %6s %9s %9s %9s %7s %9s" corner group sinks min_ps mean_ps max_ps skew_ps latest_ps]
foreach group {flops macros divided} {
  set pins [dict get $sinks $group]
  if {[llength $pins] == 0} {
    puts "clock_groups: no sinks in group $group"
    set failed 1
    continue
  }
  set low 1e9
  set high -1e9
  set latest -1e9
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      puts "clock_groups: no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    set middle [expr {($early + $late) / 2.0}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + $middle}]
  }
  set mean [expr {$sum / [llength $pins]}]
  dict set means $group $mean
  set skew [expr {$high - $low}]
  puts [format "%-8s %-8s %6d %9.1f %9.1f %9.1f %7.1f %9.1f" $corner $group [llength $pins] $low $mean $high $skew $latest]
  lassign [dict get $limits $group] skew_limit insertion_limit
  if {$skew_limit ne "" && $skew > $skew_limit} {
    puts "clock_groups: $group skew $skew ps over $skew_limit ps"
    set failed 1
  }
  if {$latest > $insertion_limit} {
    puts "clock_groups: $group insertion $latest ps over $insertion_limit ps"
    set failed 1
  }
}

# Macro clock lead
# The macros should run about 50 ps ahead of the flop mean, which is taken as
# 40 to 60 ps at each corner.
if {[dict exists $means flops] && [dict exists $means macros]} {
  set lead [expr {[dict get $means flops] - [dict get $means macros]}]
  puts [format "%-8s %-8s %.1f ps ahead of the flop mean (40 to 60)" $corner lead $lead]
  if {$lead < 40.0 || $lead > 60.0} {
    puts [format "clock_groups: macro lead %.1f ps outside 40 to 60 ps" $lead]
    set failed 1
  }
} else {
  puts "clock_groups: no macro lead, a group has no mean"
  set failed 1
}

if {$failed} {
  puts "CLOCK_GROUPS FAIL"
  exit 1
}
puts "CLOCK_GROUPS PASS"
