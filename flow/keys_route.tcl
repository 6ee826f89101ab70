set ::clock_tree_built 1
source flow/common.tcl
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

set keys_dir $::env(KEYS_DIR)
set kit_dir $::env(ECO_DIR)/kit
set report_dir $keys_dir/reports
file mkdir $report_dir

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return $items
}

proc write_report {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

# the edited database, timed with the kit update's wires and cells
read_corner_libraries
read_db $keys_dir/edit/$top.odb
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set banned [read_list $kit_dir/banned_cells.txt]
set_dont_use [concat $dont_use $banned $hold_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc extract {name} {
  global keys_dir corners
  extract_parasitics -ext_model_file $::env(ECO_DIR)/kit/rcx_patterns.rules
  write_spef $keys_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $keys_dir/$name.spef
  }
}

# worst setup slack at the hash's 64 ends, the two output entries' HASH bits
proc hash_ends {} {
  global block
  set ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_output\.(m_axis_tdata|second_record)\\\[(\d+)\\\]} $name -> register bit] && $bit < 32} {
      lappend ends [get_pins "$name/D"]
    }
  }
  if {[llength $ends] != 64} {
    error "[llength $ends] hash ends found"
  }
  return $ends
}

proc time_report {name} {
  global report_dir
  report_timing $report_dir/timing_$name.rpt none
  set ends [hash_ends]
  tee -variable hash [list report_checks -path_delay max -corner slow -to $ends -format end -group_path_count 64]
  tee -variable hash_path [list report_checks -path_delay max -corner slow -to $ends -fields {slew capacitance fanout}]
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  write_report $report_dir/hash_$name.rpt "$hash\n$hash_path"
  write_report $report_dir/limits_$name.rpt $limits
}

proc route_touched {touched name} {
  global block report_dir
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$name.rpt
  detailed_route -output_drc $report_dir/drc_$name.rpt -verbose 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set file [open $report_dir/drc_$name.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "router violations after $name: $violations"
  return $violations
}

# the edit's nets, each marked for the incremental route by taking one pin off and back
global_route -start_incremental
set touched {}
foreach name [read_list $keys_dir/edit/touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched $name $net
}
route_touched $touched edit

extract edited
read_constraints $func_sdc
time_report edited

# start of the repair, for its counts
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# repair with the least change: sizes and vt swaps first, buffers only for what they leave, the
# test ports freed for the scan enable's tree and the shift paths. This timer reads about 3 ps
# more hold slack at the fast corner than sign-off does: with no hold margin, sign-off found 16
# ends in each mode up to 2.1 ps short, so hold is repaired to 4 ps at the ends under it
set keys_setup_margin 0
set keys_hold_margin 4
global_route -start_incremental

# placed cells are locked while buffers are added, because the repair's own placement of a new
# buffer otherwise shifts its neighbours by a site, and unlocked only for the resizing pass
proc hold_placement {status} {
  global block
  set from [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq $from} {
      $inst setPlacementStatus $status
    }
  }
}

hold_placement LOCKED
with_test_ports_free {
  repair_design
}
hold_placement PLACED
repair_timing -setup -setup_margin $keys_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp {*}[tool_options eco_repair]
hold_placement LOCKED
repair_timing -setup -setup_margin $keys_setup_margin -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp {*}[tool_options eco_repair]
with_test_ports_free {
  repair_timing -hold -hold_margin $keys_hold_margin {*}[tool_options eco_hold]
}
time_report repaired_func

set_mode shift
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin $keys_hold_margin {*}[tool_options eco_hold]
hold_placement PLACED

# what the repair changed, legalized with every other cell held
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
foreach inst $resized {
  lassign [dict get $start [$inst getName]] master x y
  $inst setOrigin $x $y
}
set changed [concat $added $resized]
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

proc cell_stem {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
set touched {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $start $name] && [cell_stem [lindex [dict get $start $name] 0]] eq
      [cell_stem [[$inst getMaster] getName]] && [lrange [dict get $start $name] 1 2] eq [$inst getOrigin]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "repair: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets to route again"
route_touched $touched repair

# fill back in its places where no new cell took them, and new fill in the gaps left
source $keys_dir/edit/edit.tcl
set new_cells $changed
foreach cell [concat $edit_cells $edit_resizes] {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
set taken {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced 0
foreach entry [read_list $keys_dir/edit/fill.txt] {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    incr displaced
  }
}

# fill that still overlaps a cell gives way
catch {tee -quiet -file $report_dir/fill_check.rpt {check_placement -verbose}}
set file [open $report_dir/fill_check.rpt]
set overlaps [regexp -all -inline -line {^\s*(\S+) \(FILLER\w*\) overlaps} [read $file]]
close $file
foreach {line name} $overlaps {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    odb::dbInst_destroy $inst
    incr restored -1
    incr displaced
  }
}
filler_placement -prefix KEYS_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies 0
puts "fill put back: $restored, displaced by new cells: $displaced"

set flow_dir $keys_dir
save_stage final
write_sdc $keys_dir/final/$top.sdc

extract after
time_report after_shift
check_constraints $report_dir/check_setup.rpt
