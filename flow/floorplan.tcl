source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $flow_dir/synth/$top.v
link_design $top
read_constraints $func_sdc
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# outline from the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the core height steps in whole 2.16 um units, which hold a whole number of rows and of m4 tracks,
# so that macros flush with the north and south edges have their pins on track
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height_step 2.16
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $height_step) * $height_step}]
set margin $height_step
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

source flow/scan_replace.tcl

source flow/grid.tcl

check_supplies 1
check_constraints $flow_dir/floorplan/check_setup.rpt
save_stage floorplan
