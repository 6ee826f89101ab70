# spare cell groups, placed after global placement so that detailed placement legalises them with
# the rest, and before scan so that the chains take their flops
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centroid {pattern} {
  global block
  set count 0
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {!$count} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a place on a macro or its halo moves to the nearest free one within a reach
set keepout [expr {int(($macro_halo + 1.0) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
set group_width [expr {int(8.0 * $dbu)}]
set group_height [expr {int(2.0 * $dbu)}]

proc on_macro {x y} {
  global macro_boxes group_width group_height
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $group_width > $x0 && $x < $x1 && $y + $group_height > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free_place {x y reach_um} {
  global core group_width group_height dbu
  set x [expr {max([$core xMin], min($x, [$core xMax] - $group_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $group_height))}]
  set step $dbu
  for {set reach 0} {$reach <= $reach_um} {incr reach} {
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set rest [expr {$reach - abs($dx)}]
      foreach dy [lsort -unique [list -$rest $rest]] {
        set nx [expr {$x + $dx * $step}]
        set ny [expr {$y + $dy * $step}]
        if {$nx < [$core xMin] || $nx + $group_width > [$core xMax]} continue
        if {$ny < [$core yMin] || $ny + $group_height > [$core yMax]} continue
        if {![on_macro $nx $ny]} {
          return [list $nx $ny]
        }
      }
    }
  }
  return {}
}

# group places: the grid first, where a point on a macro is dropped, since no logic is there,
# then the zones, each zone's groups in a row across its anchor
set places {}
lassign $spare_grid columns rows
set core_width [$core dx]
set core_height [$core dy]
set number 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
    set place [free_place $x $y $spare_grid_reach]
    if {$place ne ""} {
      lappend places grid[incr number] {*}$place
    }
  }
}
set zone_pitch [expr {int($spare_zone_pitch * $dbu)}]
foreach {zone groups pattern} $spare_zones {
  lassign [centroid $pattern] x y
  for {set group 1} {$group <= $groups} {incr group} {
    set offset [expr {int(($group - ($groups + 1) / 2.0) * $zone_pitch)}]
    set place [free_place [expr {$x + $offset}] $y $spare_zone_reach]
    if {$place eq ""} {
      error "spares: no free place for $zone within $spare_zone_reach um"
    }
    if {[regexp {^stage(\d+)$} $zone -> stage]} {
      lappend places stage$stage {*}$place
    } else {
      lappend places $zone$group {*}$place
    }
  }
}

# clock and scan nets as the scan replacement gives them
set core_clock [[$block findBTerm clk] getNet]
set control_clock [[$block findBTerm s_axil_aclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# each group: its two ties drive every input, gates and ties are held through every repair, and
# the flops stay free, because a held flop stops the tree builder
set column_pitch [expr {int(1.3 * $dbu)}]
set row_pitch [expr {int(0.54 * $dbu)}]
set spare_count 0
foreach {group x y} $places {
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_${kind}_$index
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set slot [llength $cells]
      $inst setLocation [expr {$x + ($slot % 6) * $column_pitch}] [expr {$y + ($slot / 6) * $row_pitch}]
      $inst setPlacementStatus PLACED
      lappend cells $kind $inst
      incr spare_count
    }
  }
  set tie_low [odb::dbNet_create $block spare_${group}_low]
  set tie_high [odb::dbNet_create $block spare_${group}_high]
  foreach {kind inst} $cells {
    switch $kind {
      tielo {
        [$inst findITerm L] connect $tie_low
        $inst setDoNotTouch 1
      }
      tiehi {
        [$inst findITerm H] connect $tie_high
        $inst setDoNotTouch 1
      }
      flop {
        set clock [expr {[string match control* $group] && [string match *_0 [$inst getName]] ? \
          $control_clock : $core_clock}]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_enable
        [$inst findITerm D] connect $tie_low
      }
      default {
        # inputs of nand and and-or gates high, of nor, or-and and the rest low
        set tie [expr {$kind in {nand2 aoi21 aoi22} ? $tie_high : $tie_low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
}
puts "spares: $spare_count cells in [expr {[llength $places] / 3}] groups"
