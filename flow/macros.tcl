set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master, in data-flow order
set fifo_rams {}
set descriptor_rams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      lappend fifo_rams [list $name $inst]
    }
    fakeram7_128x64 {
      if {![regexp {stage\w*\\?\[(\d+)\\?\]} $name -> stage] && ![regexp {stage_?(\d+)} $name -> stage]} {
        error "no stage index in descriptor sram $name"
      }
      lappend descriptor_rams [list $stage $inst]
    }
  }
}
set fifo_rams [lmap entry [lsort -dictionary -index 0 $fifo_rams] { lindex $entry 1 }]
set descriptor_rams [lmap entry [lsort -integer -unique -index 0 $descriptor_rams] { lindex $entry 1 }]
set stages [llength $descriptor_rams]
if {[llength $fifo_rams] != 4 || $stages < 5} {
  error "expected four window srams and at least five descriptor srams, found [llength $fifo_rams] and $stages"
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# window fifo along the south edge in two mirrored pairs, each with its pins facing a shared
# channel, back to back with the other pair and off the west edge to leave it to the stream pins
set fifo_master [[lindex $fifo_rams 0] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set channel [snap $macro_channel $site_width]
set x [expr {$core_left + $channel}]
set channels {}
foreach {west east} $fifo_rams {
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
  set channel_left [expr {$x + $fifo_width}]
  set x [expr {$channel_left + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
  lappend channels [list $channel_left $core_bottom $x [expr {$core_bottom + $fifo_height}]]
  set x [expr {$x + $fifo_width}]
}
set fifo_right $x

# descriptor srams along the north edge, one over each stage column, with stage 1 over the
# fifo row and stages 2 and up sharing the strip up to the east band; where a column is too
# narrow for a channel of its own, neighbours stand back to back
set descriptor_master [[lindex $descriptor_rams 0] getMaster]
set descriptor_width [expr {double([$descriptor_master getWidth]) / $dbu}]
set descriptor_height [expr {double([$descriptor_master getHeight]) / $dbu}]
set descriptor_bottom [expr {$core_top - $descriptor_height}]
set column_width [expr {($core_right - $east_band - $fifo_right) / ($stages - 1)}]
set places {}
if {[info exists descriptor_pitch]} {
  # a derivative's columns can be too narrow for a channel between neighbours, and pairs back to
  # back put two srams under one bump: the row keeps a whole number of strap pitches between
  # srams instead, centred on stages 2 and up, so that every sram has the same straps over it
  set middle [expr {$fifo_right + ($stages / 2.0 - 0.5) * $column_width}]
  set left [snap [expr {$middle - $descriptor_pitch * ($stages - 2) / 2.0 - $descriptor_width / 2}] $site_width]
  for {set stage 2} {$stage <= $stages} {incr stage} {
    lappend places [list [expr {$left + ($stage - 2) * $descriptor_pitch}] R0]
  }
} elseif {$column_width - $descriptor_width >= $macro_channel} {
  for {set stage 2} {$stage <= $stages} {incr stage} {
    set center [expr {$fifo_right + ($stage - 1.5) * $column_width}]
    lappend places [list [snap [expr {$center - $descriptor_width / 2}] $site_width] R0]
  }
} else {
  for {set stage 2} {$stage <= $stages} {incr stage 2} {
    set boundary [snap [expr {$fifo_right + ($stage - 1) * $column_width}] $site_width]
    if {$stage < $stages} {
      lappend places [list [expr {$boundary - $descriptor_width}] R0] [list $boundary MY]
    } else {
      lappend places [list [snap [expr {$boundary - $column_width / 2 - $descriptor_width / 2}] $site_width] R0]
    }
  }
}
if {[info exists descriptor_pitch]} {
  set places [linsert $places 0 [list [expr {[lindex $places 0 0] - $descriptor_pitch}] R0]]
} else {
  set places [linsert $places 0 [list [expr {[lindex $places 0 0] - $channel - $descriptor_width}] R0]]
}
foreach inst $descriptor_rams place $places {
  lassign $place left orientation
  place_macro -macro_name [$inst getName] -location [list $left $descriptor_bottom] -orientation $orientation
}
foreach west [lrange $places 0 end-1] east [lrange $places 1 end] {
  set channel_left [expr {[lindex $west 0] + $descriptor_width}]
  if {[lindex $east 0] > $channel_left} {
    lappend channels [list $channel_left $descriptor_bottom [lindex $east 0] $core_top]
  }
}

# macro legality
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [concat $fifo_rams $descriptor_rams] {
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is turned [$inst getOrient]"
  }
  foreach other $placed {
    lassign $other name orientation x1 y1 x2 y2
    set gap_x [expr {max($x1 - [$box xMax], [$box xMin] - $x2)}]
    set gap_y [expr {max($y1 - [$box yMax], [$box yMin] - $y2)}]
    if {$gap_y >= 0} continue
    if {$gap_x < 0 || ($gap_x > 0 && $gap_x < $macro_channel * $dbu)} {
      error "[$inst getName] and $name overlap or leave a channel under $macro_channel um"
    }
    if {$gap_x == 0 && [lsort [list $orientation [$inst getOrient]]] ne {MY R0}} {
      error "[$inst getName] and $name abut other than back to back"
    }
  }
  lappend placed [list [$inst getName] [$inst getOrient] {*}$bounds]
}
