source flow/common.tcl

set plant $::env(PLANT)
set plant_dir $::env(PLANT_DIR)
set report_dir $plant_dir/reports
file mkdir $report_dir

read_db $flow_dir/final/$top.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc is_fill {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# instances of a row that overlap a span of it, the given one aside
proc row_neighbours {inst y x_min x_max} {
  global block
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x_max && [$box xMax] > $x_min} {
      lappend found $other
    }
  }
  return $found
}

# banned cells in place of cells of the signed-off layout: the x2 gates of least setup slack
# with fill on their right, and the flop at the worst setup end
set swaps {
  _073149_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  _060237_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  {g_stage[4].u_stage.walk_q[119]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
}
set full_adder FAx1_ASAP7_75t_R
set full_adder_name banned_full_adder

set planted {}
set rerouted {}

if {$plant eq "swaps"} {
  global_route -start_incremental
  foreach {name original banned} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in $flow_dir/final/$top.odb"
    }
    if {[[$inst getMaster] getName] ne $original} {
      error "$name is a [[$inst getMaster] getName], not a $original"
    }
    set master [$db findMaster $banned]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "$name can't take $banned"
    }

    # the wider gate takes the fill on its right
    set box [$inst getBBox]
    foreach other [row_neighbours $inst [$box yMin] [$box xMin] [$box xMax]] {
      if {![is_fill $other]} {
        error "$banned at $name overlaps [$other getName], which is no fill"
      }
      odb::dbInst_destroy $other
    }

    # a vt twin has the same pins, so only the gates' nets are routed again
    if {[regsub {_ASAP7_75t_\w+$} $original {}] ne [regsub {_ASAP7_75t_\w+$} $banned {}]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set rerouted [$net getName] $net
        }
      }
    }
    lappend planted "$name $original $banned [$box xMin] [$box yMin]"
  }
} elseif {$plant eq "full_adder"} {

  # the first run of fill, by row and then by x, that is wide enough for the full adder
  set master [$db findMaster $full_adder]
  set width [$master getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set place {}
  foreach y [lsort -integer [dict keys $rows]] {
    set run_start {}
    set run_end {}
    foreach span [lsort -integer -index 0 [dict get $rows $y]] {
      lassign $span x_min x_max
      if {$run_end eq "" || $x_min != $run_end} {
        set run_start $x_min
      }
      set run_end $x_max
      if {$run_end - $run_start >= $width} {
        set place [list $run_start $y]
        break
      }
    }
    if {[llength $place]} {
      break
    }
  }
  if {![llength $place]} {
    error "no run of fill is wide enough for $full_adder"
  }
  lassign $place x y
  foreach other [row_neighbours NULL $y $x [expr {$x + $width}]] {
    odb::dbInst_destroy $other
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }
  # its signal pins stay open, because the eco must stop on its master before any timing
  set inst [odb::dbInst_create $block $master $full_adder_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend planted "$full_adder_name none $full_adder $x $y"
} else {
  error "PLANT is $plant, not swaps or full_adder"
}

filler_placement -prefix PLANT_FILLER_ $filler_cells
global_connect

# the gates' nets routed again with every cell locked
if {[dict size $rerouted]} {
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  set file [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$violations} {
    error "$violations router violations on the planted cells' nets, see $report_dir/drc.rpt"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set file [open $report_dir/plant.rpt w]
puts $file "planted instances: [llength $planted]"
puts $file [join $planted "\n"]
puts $file "nets routed again: [dict size $rerouted]"
close $file
puts [join $planted "\n"]

set flow_dir $plant_dir
save_stage final
