# Libraries, database and constraints shared by the flow stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set constraints_dir $::env(PROJECT_HOME)/constraints
set macro_names {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

source $platform_dir/liberty_suppressions.tcl

# Slow and fast corners
# Each stage repairs against both, so that hold fixes at the fast corner do
# not come back as setup misses at the slow one.
define_corners slow fast

foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Cells kept out of repair, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Reads a stage's database with the flow constraints. Stages up to placement
# hold scan_en low as sign-off does, because its setup to some 11,000 scan
# enables at the core period is not a real path. Hold repair stages pass
# scan_en_free to time the shift paths as well.
proc read_stage {name {scan_en_free 0}} {
  global build_dir constraints_dir platform_dir
  read_db $build_dir/$name.odb
  set ::env(SSF_SCAN_EN_FREE) $scan_en_free
  read_sdc $constraints_dir/ssf_func.sdc
  read_sdc $constraints_dir/ssf_scan.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Routing layers and the capacity held back per layer, for every global
# route of the block. Signals keep M2 to M7 and clocks M5 to M7, under the
# M8 and M9 power mesh. M2 carries the cell pin access and is the first to
# fill, M3 takes the short vertical hops, and the upper layers lose some room
# to the straps. These stay out of the placement stages, where the placer
# would read them as congestion and spread the cells. The database keeps
# the adjustments on its technology layers once the route stage has set
# them; the ECO stage sets them again so that both stages state the same
# values in one place.
proc set_routing_resources {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
}
