set ::clock_tree_built 1
source flow/common.tcl
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

set eco_dir $::env(ECO_DIR)
set kit_dir $eco_dir/kit
set report_dir $eco_dir/reports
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

# the signed-off database with the kit update's wire values and banned cells
read_corner_libraries
read_db $flow_dir/final/$top.odb
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set banned [read_list $kit_dir/banned_cells.txt]
set_dont_use [concat $dont_use $banned $hold_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start placement of every instance
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# banned masters, each swapped for a cell with the same pins
proc replacement {master} {
  global banned
  set candidates {}
  if {[regexp {^(XOR2|XNOR2)x1_(ASAP7_75t_\w+)$} $master -> cell flavour]} {
    lappend candidates ${cell}x2_$flavour
  }
  if {[regexp {^(.*)_SL$} $master -> stem]} {
    lappend candidates ${stem}_L ${stem}_R
  }
  foreach candidate $candidates {
    if {$candidate ni $banned && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "no cell of the kit replaces $master pin for pin"
}

set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    lappend found "[$inst getName] $master [replacement $master]"
  }
}
write_report $report_dir/banned.rpt [join [concat [list "banned instances found: [llength $found]"] $found] "\n"]

# parasitics of the frozen wires with the raised capacitance, read for each corner
proc extract {name} {
  global eco_dir corners
  extract_parasitics -ext_model_file $eco_dir/kit/rcx_patterns.rules
  write_spef $eco_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $eco_dir/$name.spef
  }
}

proc time_report {name} {
  global report_dir
  report_timing $report_dir/timing_$name.rpt none
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  write_report $report_dir/limits_$name.rpt $limits
}

extract before
read_constraints $func_sdc
time_report before

# fill is taken out while the repair finds room, and put back after legalization wherever no new
# or resized cell took its place
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# repair on the extracted wires: sizes and vt swaps first, buffers only for what they leave,
# and no margin, so that only what the update breaks is changed. This timer gives about 10 ps
# less setup slack than sign-off does but the port registers about 3 ps more hold slack, and a
# margin of 4 ps on hold in both modes took 33 buffers and 10 resized cells, 2 of them moved
set eco_setup_margin 0
set eco_hold_margin 0
global_route -start_incremental

# banned cells are swapped only after the frozen wires are extracted, because a cell of
# another layout leaves their ends off its pins and extraction then stops on open nets
foreach entry $found {
  lassign $entry name master new
  replace_cell $name $new
}
puts "banned instances found and replaced: [llength $found]"

with_test_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp {*}[tool_options eco_repair]
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp {*}[tool_options eco_repair]
with_test_ports_free {
  repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_hold]
}
time_report repaired_func

# the shift mode from here on, which drops the functional constraints
set_mode shift
read_constraints constraints/shift.sdc
time_report before_shift
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_hold]

# what the repair changed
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

# a resized cell goes back to its own place, since the repair centres the new size on the old
# one; legalization then moves only the new cells and resized cells that no longer fit
foreach inst $resized {
  lassign [dict get $start [$inst getName]] master x y
  $inst setOrigin $x $y
}

# legalization moves only the new and resized cells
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

# fill back in place, in rows that no changed cell reaches
set taken {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced 0
foreach entry $fill {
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
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect

# only the nets whose pins changed or moved are routed again; a vt swap keeps the cell's layout
# and its pins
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# the router may shift cells beside a new wire, so every cell is locked while it runs
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set file [open $report_dir/drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $file]]"
close $file

check_placement -verbose
check_supplies 0

# instances against the start
set counts {added 0 resized 0 moved 0 removed 0}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getOrigin]} {
    dict incr counts moved
    lappend moved $name
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
set summary [list \
  "banned instances found and replaced: [llength $found]" \
  "added by the repair: [llength $added], with new fill: [dict get $counts added]" \
  "resized: [dict get $counts resized]" \
  "removed: [dict get $counts removed]" \
  "fill put back: $restored, displaced by changed cells: $displaced" \
  "nets routed again: [dict size $touched]" \
  "start cells moved: [llength $moved] [lrange $moved 0 19]"]
write_report $report_dir/repair.rpt [join $summary "\n"]
puts [join $summary "\n"]

# the database and the def are written before extraction, which drops the router's patches
set flow_dir $eco_dir
save_stage final
write_sdc $eco_dir/final/$top.sdc

extract after
time_report after_shift
check_constraints $report_dir/check_setup.rpt
