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

# the die keeps the 4:1 outline, so the west and east margins take up what the core's rounding
# leaves, on whole m4 tracks
set margin_y $height_step
set die_height [expr {$core_height + 2 * $margin_y}]
set track_x 0.048
set margin_x [expr {round(($aspect_ratio * $die_height - $core_width) / 2 / $track_x) * $track_x}]
set die_width [expr {$core_width + 2 * $margin_x}]

# a derivative's outline stays as its first synthesis set it, whatever the rtl adds later
if {[info exists fixed_outline]} {
  puts [format "outline by the rule: core %.2f x %.2f um, die %.3f x %.2f um" \
    $core_width $core_height $die_width $die_height]
  lassign $fixed_outline die_width die_height core_width core_height
  set margin_x [expr {($die_width - $core_width) / 2}]
  set margin_y [expr {($die_height - $core_height) / 2}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

source flow/macros.tcl

# row pieces under 14 um get no tap, so the pin channels keep no rows at all
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_channel

# a channel that kept no rows is closed to placement, and one wide enough for rows of its own
# is placement area like any other
foreach box $channels {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      set rows_inside 1
      break
    }
  }
  if {!$rows_inside} {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

source flow/pins.tcl

source flow/scan_replace.tcl

source flow/grid.tcl

check_supplies 1
check_constraints $flow_dir/floorplan/check_setup.rpt
save_stage floorplan
