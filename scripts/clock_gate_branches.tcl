# Clock arrival below each clock gate at one corner (a diagnostic for the
# clock tree, not a pass/fail check)
# Environment: SSF_DB, SSF_CORNER (SS or FF), SSF_SPEF (optional; without it
# placement estimates give the parasitics), PROJECT_HOME
#
# Prints the late arrival mean over every core_clk and cfg_clk flop, then a
# line for each clock gate: the arrival at its clock pin, the registers
# below it (through clock buffers), their mean, earliest and latest
# arrival, how many sit more than 45.45 ps after the mean of all flops, and
# the half perimeter of their box. A register without an arrival stops the
# script.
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
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {pin_name} {
  set late [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $late]} {
    error "no arrival at $pin_name"
  }
  return $late
}

# Register clock pins below a net, through clock buffers; clock gates and
# macros end the walk
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend found {*}[registers_below [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  set sum [expr {$sum + [late_arrival [get_full_name $pin]]}]
  incr count
}
if {$count == 0} {
  error "no flop clock pin found"
}
set mean [expr {$sum / $count}]
puts [format "flops %d: late arrival mean %.1f ps" $count $mean]
puts [format "%-50s %7s %5s %7s %7s %7s %5s %7s" gate clock_ps regs mean_ps min_ps max_ps late span_um]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  set clock [late_arrival [$inst getName]/CLK]
  if {[llength $registers] == 0} {
    puts [format "%-50s %7.1f %5d" [$inst getName] $clock 0]
    continue
  }
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm $registers {
    lappend arrivals [late_arrival [$iterm getName]]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set late 0
  foreach arrival $arrivals {
    if {$arrival - $mean > 45.45} {
      incr late
    }
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  puts [format "%-50s %7.1f %5d %7.1f %7.1f %7.1f %5d %7.1f" [$inst getName] $clock [llength $registers] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $late $span]
}
