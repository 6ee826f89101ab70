# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# slow corner, rvt first because the first library sets the units
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# fast corner for hold, in the same order
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# cells banned by the kit update, and flops without a scan twin
set dont_use {
  XOR2x1_ASAP7_75t_* XNOR2x1_ASAP7_75t_* FAx1_ASAP7_75t_*
  *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}

# run
set threads 8
set func_sdc constraints/func.sdc

# floorplan
set utilization 0.48
set aspect_ratio 4.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_channel 14.0
set macro_halo 2.0
set east_band 60.0

# pins
set pin_layers {M4 M6}
set pin_spacing_tracks 2

# power grid
set rail_width 0.018
set mesh_pitch 21.6
set bump_strap_pitch 10.8
# m7 straps under the m9 straps of their rail: the grid places a strap's centre line at its
# offset, so m7 takes m9's
set m7_offset 2.0
set macro_m5_pitch 1.35

# scan
set scan_chains 16
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set lockup_latch DLLx1_ASAP7_75t_R

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1

# ports
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_balance_buffers 12
set sram_wire_weight 0.5
set sram_trials 4

# timing repair after the tree
set setup_margin 0
set hold_margin 10
set hold_dont_use {HB*xp67_ASAP7_75t_*}

# routing
set route_adjustment 0.25
set route_setup_margin 15
set route_slew_margin 20
set extraction_rules $platform_dir/rcx_patterns.rules

# decap cells with their capacitance in ff, taken as n times that of INVx1 (0.62 ff), which
# has the same three fins a side as DECAPx1, and 20 pf in all where the grid drops most
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.2 DECAPx6_ASAP7_75t_R 3.7 DECAPx4_ASAP7_75t_R 2.5
  DECAPx2_ASAP7_75t_R 1.2 DECAPx1_ASAP7_75t_R 0.6
}
set decap_target 20000

# fillers of every vt, because a gap takes the implant of the cells beside it
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# gds, where the kit's macros have no layout and stay empty cells
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set cells_without_layout {fakeram7_.*}
