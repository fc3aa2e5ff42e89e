# ssf clock tree

source [file join [file dirname [info script]] load.tcl]
read_stage 3_place

set block [ord::get_db_block]

# Clock wire estimate
# The tree is routed on M5 and above, which has about a third of the
# resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and hung on the
# register tree once it is built.
set macro_clock_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_*ram*.u_macro [$inst getName]]} {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
if {$macro_count != 18} {
  error "expected 18 macros, found $macro_count"
}
puts "Disconnected [expr {[llength $macro_clock_pins] / 2}] clock pins of $macro_count macros"

# Clock gates
# The gates come from the RTL as ICGx1 in RVT. Every gated branch starts
# with one, and the ungated branches are padded to match it, so a stronger
# SLVT gate shortens the whole tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  }
}

# Clock gate clones
# A clock gate drives every register of its enable, wherever the placer put
# them. In run 9 at FF the registers of the write buffer's input gate, the
# reorder buffer's capture gate and its bypass select gate arrived 164, 139
# and 114 ps after their gate on average, against 52 to 103 ps below the
# other gates, and 225, 191 and 116 of them sat more than 45 ps after the
# flop mean, the port registers among them; the scan hold misses ran from
# the bank select registers into the bypass select ones.
# Each gate whose registers span more than clone_span um (half perimeter)
# is split: its registers are cut in two across the longer side of their
# box at the median, again and again, until every part fits, and every part
# after the first gets a copy of the gate on the same clock, enable and
# test enable. Every gate then stands at the centre of its part. The
# divider's gate is left whole, since the constraints define cfg_clk on its
# output. A span of 120 um took the flop spread from 128 to 74 ps at the
# slow corner in run 21 and left no port register outside 45 ps of the
# mean; 60 um (run 20) made 64 copies and 9,597 hold buffers. SSF_CLONE_SPAN
# sets another span for a trial (0 turns the copies off). Parts keep at
# least clone_least registers (SSF_CLONE_LEAST). With 24, a part of 39 write
# buffer input registers over 191 um could not split in run 24, and its
# port registers arrived up to 79 ps after the flop mean. With 12 (run 31)
# the flop spread after detailed route fell from 127.6 to 86.3 ps at SS and
# from 114.0 to 74.8 ps at FF.
set clone_span [expr {[info exists ::env(SSF_CLONE_SPAN)] ? $::env(SSF_CLONE_SPAN) : 120}]
set clone_least [expr {[info exists ::env(SSF_CLONE_LEAST)] ? $::env(SSF_CLONE_LEAST) : 12}]

proc split_sinks {sinks span least} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span * $dbu || [llength $sinks] < 2 * $least} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $least] \
    [split_sinks [lrange $sorted $half end] $span $least]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
    [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set clone_count 0
foreach gate [expr {$clone_span > 0 ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *u_cfg_clk_gate* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [split_sinks $sinks $clone_span $clone_least]
  place_at_centre $gate [lindex $parts 0]
  if {[llength $parts] == 1} {
    continue
  }
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $part
    incr clone_count
  }
  puts [format "Clock gate %s: %d registers in %d parts of %s" [$gate getName] [llength $sinks] \
    [llength $parts] [join [lmap part $parts {llength $part}] /]]
}
puts "Clock gate clones: $clone_count"
if {$clone_count > 0} {
  detailed_placement
}

# Tree
# SLVT buffers take about 70 ps off the insertion delay at the slow corner.
# The divided clock is removed while the tree is built, because the tree
# builder finds no path to its sinks (CTS-0179) and pads the divider branch
# with a chain of delay buffers. The constraints bring it back below. Our
# own non-default rule goes on the trunks afterwards.
delete_generated_clock [get_clocks cfg_clk]
set clock_buffer BUFx12f_ASAP7_75t_SL
set cluster_args {}
if {[info exists ::env(SSF_CLUSTER_DIAMETER)]} {
  set cluster_args [list -sink_clustering_max_diameter $::env(SSF_CLUSTER_DIAMETER) \
    -sink_clustering_size $::env(SSF_CLUSTER_SIZE)]
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable {*}$cluster_args \
  -repair_clock_nets \
  -apply_ndr none

# Constraints after the tree
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $constraints_dir/ssf_func.sdc
read_sdc $constraints_dir/ssf_scan.sdc
estimate_parasitics -placement

# Tree nets below the clock port, through buffers only. The nets behind the
# clock gates are left out because the macros must see every edge.
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[buffer_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Stray sinks
# The tree builder leaves some flops far from their leaf buffer, most of
# them below clock gate copies with few registers over a wide box (in
# run 21, 44 sinks, 27 of them more than 45 um from any leaf of their
# branch). In run 18 u_ingress.rp_arready was moved to a leaf 43 um away
# and its clock pin slew reached 185 ps at TT after routing. A sink more
# than 40 um from its leaf buffer goes to the nearest leaf of its own
# branch if one lies within 40 um. Otherwise the strays near one another
# get a leaf buffer of their own, fed from the net that feeds their
# nearest leaf, so that they see about the same delay as its sinks.
set branch_roots [list clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend branch_roots [$net getName]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]
set stray_count 0
set local_count 0
foreach root_name $branch_roots {
  set leaves {}
  foreach net [buffer_tree_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]])} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }

  set far {}
  foreach leaf $leaves {
    lassign $leaf net net_x net_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest $net
      set nearest_distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
      if {$nearest_distance <= $reach} {
        continue
      }
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $nearest_distance} {
          set nearest $other_net
          set nearest_distance $distance
        }
      }
      if {$nearest_distance > $reach} {
        lappend far [list $iterm $x $y $nearest]
        continue
      }
      puts [format "Stray sink %s moved from %s to %s, %.1f um from its buffer" [$iterm getName] \
        [$net getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
      $iterm disconnect
      $iterm connect $nearest
      incr stray_count
    }
  }

  # Local leaves, one for each group of far strays within 30 um of its first
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y nearest
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= 30 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set feed [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    set net [odb::dbNet_create $block "${root_name}_local$local_count"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] \
      "${root_name}_local_buffer$local_count"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "Local leaf %s for %d sinks, fed from %s" [$net getName] [llength $group] [$feed getName]]
    incr local_count
  }
}
puts "Stray sinks moved: $stray_count, local leaf buffers: $local_count"

# Sinks across a macro
# The tree builder left leaf buffers in the channel east of the reorder
# buffer's west column for registers in the 10 um channel west of it (runs
# 31 and 34: 30 clock pins over 80 ps at SS on three leaves, up to 184 ps
# on u_ingress.req_prot[0]). Such a leaf net must go round the macro or over
# it, since the macros block M1 to M4, and it was routed 125 um long, 84 um
# of it on M3, for registers 24 to 33 um away. A sink whose straight line to
# its leaf buffer crosses a macro therefore gets a local leaf on its own
# side, fed like the far strays above. A leaf left without registers is
# removed with its net.
proc crosses_box {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  set t0 0.0
  set t1 1.0
  foreach {p q} [list [expr {-($x1 - $x0)}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                      [expr {-($y1 - $y0)}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if {$p < 0} {
      set t0 [expr {max($t0, $t)}]
    } else {
      set t1 [expr {min($t1, $t)}]
    }
    if {$t0 > $t1} {
      return 0
    }
  }
  return 1
}

# The tree builder hangs dummy loads (an inverter or buffer whose output
# drives nothing) on some leaves to balance them. They stay on their leaf
# and do not make it a lower level of the tree: in run 38 three leaves of
# west-channel registers, each with one dummy load, were passed over and
# kept the block's worst clock-pin slew (131.2 ps at TT).
proc is_dummy_load {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set across_count 0
set across_leaves 0
set emptied_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set leaf_buffer [$driver getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found buffer_x buffer_y
  set across {}
  set sink_total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_dummy_load [$iterm getInst]]} {
      continue
    }
    if {[$master isBlock] || [regexp {^(BUF|ICG|INV)} [$master getName]]} {
      set across {}
      break
    }
    incr sink_total
    lassign [$iterm getAvgXY] found x y
    foreach box $macro_boxes {
      if {[crosses_box $buffer_x $buffer_y $x $y $box]} {
        lappend across [list $iterm $x $y]
        break
      }
    }
  }
  if {[llength $across] == 0} {
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  while {[llength $across] > 0} {
    lassign [lindex $across 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $across {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= 30 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set across $rest
    set local [odb::dbNet_create $block "[$net getName]_local$local_count"]
    $local setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] \
      "[$leaf_buffer getName]_local_buffer$local_count"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $local
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $local
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "Local leaf %s for %d sinks across a macro from %s" [$local getName] [llength $group] \
      [$leaf_buffer getName]]
    incr across_count [llength $group]
    incr local_count
    incr across_leaves
  }
  set left 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[is_dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr left
      }
    }
  }
  if {$left == 0} {
    puts "Leaf [$leaf_buffer getName] has no register left and is removed, with [llength $dummies] dummy loads"
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $net
    incr emptied_leaves
  }
}
puts "Sinks across a macro: $across_count, on $across_leaves local leaves, $emptied_leaves leaves removed"

# Leaf buffers at their registers
# The tree builder left some leaf buffers 20 to 40 um from the registers
# they drive (34 um for u_check's stage-2 leaf in run 24, whose clock pins
# reached 65 ps at TT over a resistive M5 run). With SSF_LEAF_REACH set, a
# leaf buffer more than that many um from the centre of its registers
# moves to that centre, so that the long wire goes to the net above it.
# It stays off, because in run 29 the nets above the moved leaves of
# u_rob's bypass select copy made its registers the latest of the block
# (up to 439 ps at SS after detailed route, against 354 ps for the latest
# flop of run 31 without the moves).
set leaf_reach [expr {[info exists ::env(SSF_LEAF_REACH)] ? $::env(SSF_LEAF_REACH) : 0}]
set leaf_moves 0
foreach net [expr {$leaf_reach > 0 ? [$block getNets] : {}}] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [string match INV* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > $leaf_reach * $dbu} {
    set master [$buffer getMaster]
    $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr leaf_moves
  }
}
puts "Leaf buffers moved to their registers: $leaf_moves"
if {$local_count > 0 || $leaf_moves > 0} {
  detailed_placement
}
estimate_parasitics -placement

# Mean flop arrival
set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  if {[lsearch -exact [get_property [get_property $pin clocks] full_name] cfg_clk] >= 0} {
    continue
  }
  set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
  incr flop_count
}
set flop_mean [expr {$flop_sum / $flop_count}]

# Candidate nets with the arrival and place of their driver
proc driver_candidates {root_names} {
  set candidates {}
  foreach root_name $root_names {
    foreach net [buffer_tree_nets [[ord::get_db_block] findNet $root_name]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [[$driver getInst] getBBox]
      lappend candidates [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $candidates
}

# Picks the tree net for one macro buffer. Distance costs 0.5 ps a micron.
proc nearest_in_time {candidates target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Macro clock buffers
# A macro clock pin loads 25 fF, as much as fifty flops, so a macro hung
# straight on a leaf net would slow that leaf and arrive late itself. Each
# macro gets a buffer of its own beside its clock pins instead, fed from the
# tree net that puts the macro about 50 ps ahead of the flop mean. A first
# guess of the buffer delay picks the net, and the measured delay corrects it.
set macro_target [expr {$flop_mean - 50.0}]
set root_names {}
set macro_pins [dict create]
foreach {iterm root_name} $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
  if {[lsearch -exact $root_names $root_name] < 0} {
    lappend root_names $root_name
  }
}
set candidates [driver_candidates $root_names]

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_buffers {}
set index 0
dict for {macro iterms} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set box [$macro getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }

  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set source [nearest_in_time $candidates [expr {$macro_target - 40.0}] $pin_x $pin_y]
  [$buffer findITerm A] connect $source
  lappend macro_buffers $buffer $iterms $pin_x $pin_y
  incr index
}
estimate_parasitics -placement

foreach {buffer iterms pin_x pin_y} $macro_buffers {
  set input [$buffer findITerm A]
  set source_arrival [get_property [get_pins [[[$input getNet] getFirstOutput] getName]] arrival_max_rise]
  set pin_arrival [get_property [get_pins [[lindex $iterms 0] getName]] arrival_max_rise]
  set source [nearest_in_time $candidates [expr {$macro_target - ($pin_arrival - $source_arrival)}] $pin_x $pin_y]
  $input disconnect
  $input connect $source
}
estimate_parasitics -placement

puts [format "Flop mean arrival %.1f ps over %d flops, macro target %.1f ps" $flop_mean $flop_count $macro_target]
foreach {buffer iterms pin_x pin_y} $macro_buffers {
  foreach iterm $iterms {
    puts [format "  %-52s %-30s %6.1f ps" [$iterm getName] [[[$buffer findITerm A] getNet] getName] \
      [get_property [get_pins [$iterm getName]] arrival_max_rise]]
  }
}

# Trunk rule
# Nets that drive only buffers and clock gates carry the tree across the
# block, and they get double spacing on M5 to M7. A double width is not in
# the width tables of these layers and routes with Rect Only violations, so
# the trunks take the next legal width (0.12 um on M5, 0.16 um on M6 and M7).
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 *2}
set trunk_count 0
foreach root_name {clk} {
  foreach net [buffer_tree_nets [$block findNet $root_name]] {
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] \
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
        break
      }
    }
    if {$trunk} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_count
    }
  }
}
puts "Clock trunk rule on $trunk_count nets"

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup repair
# The margin covers the slack that the later stages take away: run 18 lost
# 19.6 ps from global route to the ECO's final route, and run 21 lost
# 16.6 ps from global route to detailed route. Gate cloning is left out,
# because a copy that legalization puts far from its loads gets a long wire
# in the global route (clone23531 in run 21: 159 ps on the path from
# rp_awvalid into u_ingress.req_stream[0]).
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# Hold repair
# scan_en is freed here so that the shift paths from one scan flop to the
# next get their hold buffers too. The shift mode budgets every input
# against the mean arrival of core_clk, which is earlier than that of
# cfg_clk, so the cfg_* inputs and scan_in[15] are timed against both.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay \
  [get_ports -filter "direction == input" {cfg_* scan_in[15]}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build_dir/4_cts.odb

# Reports
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_design_area
