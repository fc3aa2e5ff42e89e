# ssf floorplan: outline, rows, tracks and pins

source [file join [file dirname [info script]] load.tcl]
read_stage 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Every register but the two reset pipeline stages becomes an SDFHx1 in the
# scan stage, so the core is sized for the scan flops.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell [$master getName]
  if {[string match DFFHQN* $cell] && ![string match *rst_pipe* [$inst getName]]} {
    regsub {^DFFHQNx[0-9]} $cell SDFHx1 cell
    set scan_master [[ord::get_db] findMaster $cell]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core and die
# The outline was fixed at RTL freeze: 56% utilization of the frozen netlist,
# with every flop counted as its scan flop, at 1.5 to 1 and snapped to whole
# sites and rows. The margin is a multiple of both the site grid and the M2
# track pattern.
set core_width 153.954
set core_height 230.850
set margin_x 2.16
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Cells %.1f um2 (%d scan flops), macros %.1f um2, utilization %.1f%% of the fixed core" \
  $cell_area $flop_count $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

source $platform_dir/openRoad/make_tracks.tcl

# Signals stay on M2 to M7, clocks on M5 to M7. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M5-M7

# Pins
# Each interface has its own edge. West and east run from north to south in
# the order AW, W, AR, B, R, so the W and R buses meet the buffers they feed.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads groups of pins evenly along one edge, in order, with a gap of
# four pin slots between groups. Positions fall on the layer's tracks.
proc place_edge {edge layer groups} {
  global die_width die_height margin_x margin_y
  set track [[[ord::get_db_tech] findLayer $layer] getPitch]
  set pitch [expr {$track / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set offset [expr {$layer eq "M4" || $layer eq "M5" ? 0.012 : 0.016}]
  set gap 4
  set count [expr {$gap * ([llength $groups] - 1)}]
  foreach group $groups {
    incr count [llength $group]
  }
  if {$edge eq "north"} {
    set start [expr {$margin_x + 2.0}]
    set span [expr {$die_width - 2 * $margin_x - 4.0}]
  } else {
    set start [expr {$die_height - $margin_y - 2.0}]
    set span [expr {$die_height - 2 * $margin_y - 4.0}]
  }
  set step [expr {$span / $count}]
  if {$step < 2 * $pitch} {
    error "$edge edge: $count pin slots do not fit in [format %.1f $span] um"
  }
  set slot 0
  foreach group $groups {
    foreach name $group {
      set along [expr {$edge eq "north" ? $start + $slot * $step : $start - $slot * $step}]
      set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
      switch $edge {
        west { set location [list 0.096 $along] }
        east { set location [list [expr {$die_width - 0.096}] $along] }
        north { set location [list $along [expr {$die_height - 0.096}]] }
      }
      set size [expr {$edge eq "north" ? [list 0.024 0.192] : [list 0.192 0.024]}]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
      incr slot
    }
    incr slot $gap
  }
}

set west_groups {}
set east_groups {}
foreach channel {aw w ar b r} {
  lappend west_groups [port_names rp_${channel}*]
  lappend east_groups [port_names mesh_${channel}*]
}
place_edge west M4 $west_groups
place_edge east M4 $east_groups

# North edge, from west to east: scan inputs, configuration AW and W, the
# clock near the middle, configuration AR, B and R, reset, test controls and
# scan outputs.
set north_groups [list [port_names scan_in*] [port_names cfg_aw*] [port_names cfg_w*] [list clk] \
  [port_names cfg_ar*] [port_names cfg_b*] [port_names cfg_r*] \
  [port_names {rst_n scan_en test_mode div_phase}] [port_names scan_out*]]
place_edge north M5 $north_groups

write_db $build_dir/2_1_floorplan.odb
