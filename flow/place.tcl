# ssf placement repair and reports

source [file join [file dirname [info script]] load.tcl]
read_stage 3_2_scan_stitch

set block [ord::get_db_block]
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_$port -net_name ${port}_buffered
}

# Tie cells
# Synthesis leaves one TIEHI and one TIELO for the whole block, and the TIEHI
# alone drives over 800 pins. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# Electrical repair
# scan_en is held low by case analysis, and repair_design leaves such a net
# alone, which left every scan flop on one unbuffered net. It is freed for
# this repair so that it gets a buffer tree, then held again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement

# Setup repair
# Both corners are loaded, so the fixes at the slow corner see the fast one.
repair_timing -setup -setup_margin 0 -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build_dir/3_place.odb

# Picture of the placed block
write_def $build_dir/3_place.def
exec -ignorestderr $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] \
  $build_dir/3_place.def $build_dir/3_place.png > /dev/null

# Reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout}
report_design_area

set cell_count 0
set slvt_count 0
set buffer_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $cell]} {
    continue
  }
  incr cell_count
  if {[string match *_SL $cell]} {
    incr slvt_count
  }
  if {[string match BUF* $cell] || [string match HB* $cell]} {
    incr buffer_count
  }
  if {[$master isSequential] && ![string match ICG* $cell]} {
    incr flop_count
  }
}
puts [format "Cells %d (buffers %d, flops %d), SLVT %d = %.1f%%" \
  $cell_count $buffer_count $flop_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
