# ssf clock leaf balance on the routed and extracted block
#
# Sourced by the ECO stage before its repair, with both corners reading the
# detailed route's extraction. After detailed route the core flops of run 43
# spread over 87.0 ps at SS (own clock check, mid-points of early and late
# arrival), 7 ps over the 80 ps target. The earliest were the store entries
# of u_tagger.channel[1] (977 flops from 236 to 247 ps, behind one SLVT
# clock gate two levels below the root) and the latest the west-channel
# bypass and bank-1 select registers of u_rob (18 flops at 321 to 323 ps).
# The worst setup endpoints of run 43 (-5.4 ps at SS after the ECO) were
# u_ingress request registers whose leaf (13 flops) sat 14 ps before the
# flop mean, with every path that they launch 169 ps or more inside the
# period.
#
# Every leaf buffer of the tree here is SLVT. A leaf buffer that only changes
# its threshold voltage keeps its footprint and pins, so its wires and their
# extraction stay as they are, and the ECO's route keeps the guides of its
# net. LVT adds about 6 ps and RVT about 16 ps to a BUFx12f leaf at SS (run
# 43, u_ingress.req_prot[2]), so early leaves are moved towards the mean:
#   1. every leaf whose earliest flop arrives more than the window before the
#      latest flop of the block takes the first of LVT and RVT that brings
#      it inside the window, or RVT if neither does, and a buffer that
#      drives only leaves of which one is still early takes a step too;
#   2. the leaf of every setup endpoint under the margin takes LVT or RVT if
#      that raises the endpoint's slack, and every path that the leaf's
#      flops launch keeps the launch margin.
# A leaf stays below the latest flop of the block less the ceiling gap, so
# the spread cannot grow, and its flops' clock pin slew at SS stays under
# the 60 ps that the clock-pin slew target sets at TT. Arrivals here are
# late arrivals at SS with the 5% derate (about 5% over the mid-points
# that the own clock check reads), in the libraries' unit, picoseconds.
# The hold that the later leaves take from the paths into their flops goes
# to the ECO's hold repair.

set clock_window 78.0
set clock_ceiling_gap 5.0
set clock_slew_limit 60.0
set clock_setup_margin 10.0
set clock_launch_margin 20.0

# Flop clock pins of core_clk, by the leaf buffer that drives them
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  # A leaf drives flops only, apart from the tree builder's dummy loads
  # (a buffer or inverter whose output drives nothing). Leaves that the
  # first round moved to RVT stay in the second round's list, so that its
  # arrival range and the step above early leaves count their flops.
  set block [ord::get_db_block]
  foreach name [dict keys $leaves] {
    set inst [$block findInst $name]
    set keep [regexp {^BUF.*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {!$keep} {
        break
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(ICG|fake)} $load_master]} {
        set keep 0
      } elseif {[regexp {^(BUF|INV)} $load_master]} {
        set out [$load findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
          set keep 0
        }
      }
    }
    if {!$keep} {
      dict unset leaves $name
    }
  }
  return $leaves
}

proc clock_late {pins} {
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $low $high $slew]
}

proc clock_vt_master {name vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" new
  return [lindex [get_lib_cells */$new] 0]
}

proc clock_vt_steps {name} {
  if {[string match *_ASAP7_75t_SL $name]} {
    return {L R}
  }
  if {[string match *_ASAP7_75t_L $name]} {
    return {R}
  }
  return {}
}

set clock_leaf_pins [clock_leaves]
set clock_all_pins [concat {*}[dict values $clock_leaf_pins]]
lassign [clock_late $clock_all_pins] clock_low clock_high
set clock_floor [expr {$clock_high - $clock_window}]
set clock_ceiling [expr {$clock_high - $clock_ceiling_gap}]
puts [format "ECO clock pass: %d leaves, %d flops, late arrival at SS %.1f to %.1f ps, floor %.1f ps, ceiling %.1f ps" \
  [dict size $clock_leaf_pins] [llength $clock_all_pins] $clock_low $clock_high $clock_floor $clock_ceiling]

set clock_swaps {}

# 1. Early leaves
dict for {leaf pins} $clock_leaf_pins {
  lassign [clock_late $pins] low high slew
  if {$low >= $clock_floor} {
    continue
  }
  set inst [sta::find_instance $leaf]
  set old [get_property $inst ref_name]
  set chosen ""
  set chosen_figures {}
  foreach vt [clock_vt_steps $old] {
    replace_cell $inst [clock_vt_master $old $vt]
    lassign [clock_late $pins] new_low new_high new_slew
    if {$new_high > $clock_ceiling || $new_slew > $clock_slew_limit} {
      break
    }
    set chosen $vt
    set chosen_figures [list $new_low $new_high $new_slew]
    if {$new_low >= $clock_floor} {
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    puts [format "ECO clock pass: early leaf %s (%d flops, %.1f to %.1f ps) kept, no step stays under the ceiling and the slew limit" \
      $leaf [llength $pins] $low $high]
    continue
  }
  replace_cell $inst [clock_vt_master $old $chosen]
  lassign $chosen_figures new_low new_high new_slew
  lappend clock_swaps [list $leaf $old [get_property $inst ref_name]]
  puts [format "ECO clock pass: early leaf %s (%d flops) %s -> %s, %.1f..%.1f -> %.1f..%.1f ps, clock pin slew %.1f ps" \
    $leaf [llength $pins] $old [get_property $inst ref_name] $low $high $new_low $new_high $new_slew]
}

# 1b. Buffers above leaves that stay early
# A leaf that RVT leaves under the floor shares its lateness with its
# neighbours, whose common buffer then takes the next step, provided that it
# drives leaves only and no flop below it passes the ceiling.
set block [ord::get_db_block]
set parents [dict create]
dict for {leaf pins} $clock_leaf_pins {
  lassign [clock_late $pins] low high slew
  if {$low >= $clock_floor} {
    continue
  }
  set input [[$block findInst $leaf] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  dict set parents [[[[$input getNet] getFirstOutput] getInst] getName] 1
}
foreach parent [dict keys $parents] {
  set db_parent [$block findInst $parent]
  set old [[$db_parent getMaster] getName]
  if {![regexp {^BUF.*_ASAP7_75t_(SL|L)$} $old]} {
    continue
  }
  set pins {}
  set only_leaves 1
  foreach iterm [[[$db_parent findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set child [[$iterm getInst] getName]
    if {[dict exists $clock_leaf_pins $child]} {
      lappend pins {*}[dict get $clock_leaf_pins $child]
    } else {
      # A dummy load drives nothing.
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
          && ([$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] <= 1)} {
        continue
      }
      set only_leaves 0
    }
  }
  if {!$only_leaves || [llength $pins] == 0} {
    puts "ECO clock pass: buffer $parent above early leaves kept, it drives more than leaves"
    continue
  }
  lassign [clock_late $pins] low high slew
  set inst [sta::find_instance $parent]
  set chosen ""
  set chosen_figures {}
  foreach vt [clock_vt_steps $old] {
    replace_cell $inst [clock_vt_master $old $vt]
    lassign [clock_late $pins] new_low new_high new_slew
    if {$new_high > $clock_ceiling || $new_slew > $clock_slew_limit} {
      break
    }
    set chosen $vt
    set chosen_figures [list $new_low $new_high $new_slew]
    if {$new_low >= $clock_floor} {
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    puts [format "ECO clock pass: buffer %s above early leaves (%d flops, %.1f to %.1f ps) kept, no step stays under the ceiling and the slew limit" \
      $parent [llength $pins] $low $high]
    continue
  }
  replace_cell $inst [clock_vt_master $old $chosen]
  lassign $chosen_figures new_low new_high new_slew
  lappend clock_swaps [list $parent $old [get_property $inst ref_name]]
  puts [format "ECO clock pass: buffer %s above early leaves (%d flops) %s -> %s, %.1f..%.1f -> %.1f..%.1f ps, clock pin slew %.1f ps" \
    $parent [llength $pins] $old [get_property $inst ref_name] $low $high $new_low $new_high $new_slew]
}

# 2. Leaves of setup endpoints under the margin
proc clock_launch_slack {pins} {
  set cells [get_cells -of_objects $pins]
  set path_ends [find_timing_paths -path_delay max -corner slow -from $cells -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach path_end $path_ends {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
  -endpoint_path_count 1 -slack_max $clock_setup_margin]
set endpoint_pins {}
foreach path_end $path_ends {
  lappend endpoint_pins [get_full_name [get_property $path_end endpoint]]
}
unset path_ends
set pin_leaf [dict create]
dict for {leaf pins} $clock_leaf_pins {
  foreach pin $pins {
    dict set pin_leaf [get_full_name [get_cells -of_objects $pin]] $leaf
  }
}
set tried [dict create]
foreach endpoint_name $endpoint_pins {
  set endpoint [sta::find_pin $endpoint_name]
  set cell_name [get_full_name [get_cells -of_objects $endpoint]]
  if {![dict exists $pin_leaf $cell_name]} {
    continue
  }
  set leaf [dict get $pin_leaf $cell_name]
  if {[dict exists $tried $leaf]} {
    continue
  }
  dict set tried $leaf 1
  set pins [dict get $clock_leaf_pins $leaf]
  set inst [sta::find_instance $leaf]
  set old [get_property $inst ref_name]
  set before [get_property $endpoint slack_max]
  lassign [clock_late $pins] low high slew
  set chosen ""
  set chosen_slack $before
  foreach vt [clock_vt_steps $old] {
    replace_cell $inst [clock_vt_master $old $vt]
    lassign [clock_late $pins] new_low new_high new_slew
    set slack [get_property $endpoint slack_max]
    if {$new_high > $clock_ceiling || $new_slew > $clock_slew_limit || $slack <= $chosen_slack
        || [clock_launch_slack $pins] < $clock_launch_margin} {
      break
    }
    set chosen $vt
    set chosen_slack $slack
  }
  if {$chosen eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    puts [format "ECO clock pass: leaf %s of %s kept (slack %.1f ps)" $leaf $endpoint_name $before]
    continue
  }
  replace_cell $inst [clock_vt_master $old $chosen]
  lassign [clock_late $pins] new_low new_high new_slew
  lappend clock_swaps [list $leaf $old [get_property $inst ref_name]]
  puts [format "ECO clock pass: leaf %s (%d flops) of %s %s -> %s, slack %.1f -> %.1f ps, %.1f..%.1f -> %.1f..%.1f ps" \
    $leaf [llength $pins] $endpoint_name $old [get_property $inst ref_name] $before [get_property $endpoint slack_max] \
    $low $high $new_low $new_high]
}

lassign [clock_late $clock_all_pins] clock_low_after clock_high_after
puts [format "ECO clock pass: %d clock buffers changed their threshold voltage, late arrival at SS %.1f to %.1f ps (before %.1f to %.1f)" \
  [llength $clock_swaps] $clock_low_after $clock_high_after $clock_low $clock_high]
