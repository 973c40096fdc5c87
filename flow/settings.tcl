# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_tags {L SL}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Synthesis
set top_name fretwork_roe
set slow_corner SS
set fast_corner FF
set synth_vt L
set clock_period_ps 888.889
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set synth_keep_modules {roe_prefix_and roe_first_one roe_select}

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.8
set core_margin 2.16
# Die of RTL freeze 4537327, from its 7,532.6 um2 scan netlist at 53% and 1.8:1
set frozen_die {279.504 155.520}
set keepout_box {155 12 179 36}
set keepout_layers {M1 M2 M3 M4}
set macro_halo 2.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 9
set scan_ring_chain 8

# Placement
# Padding keeps room beside every cell for the clock tree, repair and the B0 change, which filled the centre band's
# bins to 79% without it.
set place_density 0.62
set global_padding 1
set detail_padding 1
set max_slvt_share 0.25

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# List the cell Liberty of one corner (SS, TT or FF) and threshold flavour
proc cell_liberty {corner vt} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files {*}[glob $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
  }
  lappend files {*}[glob $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  return $files
}

# List the SRAM Liberty, which has a typical view only
proc macro_liberty {} {
  lmap master $::macro_masters { file join $::platform_dir lib NLDM $master.lib }
}
