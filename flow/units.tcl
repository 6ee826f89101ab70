source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $flow_dir/synth/$top.v
link_design $top
set block [ord::get_db_block]

# named cells (registers, macros, clock gates) carry their top-level instance in their name,
# as g_stage[1].u_stage or u_ingress; made-up gate names such as _123_ do not
proc unit_of {name} {
  if {[regexp {^_\d+_$} $name]} {
    return ""
  }
  set parts [split [string map {\\. \x01} $name] .]
  if {[llength $parts] < 2} {
    return (top)
  }
  set unit [lindex $parts 0]
  if {[string match g_* $unit] && [llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  string map {\x01 . \\ ""} $unit
}

# gates take the unit of the first named cell that they feed, found backwards through gates
set units {}
set queue {}
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set units [$inst getName] $unit
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $units [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $units [$source getName]]} continue
      dict set units [$source getName] $unit
      lappend next $source
    }
  }
  set queue $next
}

set counts {}
set areas {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set unit (top)
  if {[dict exists $units [$inst getName]]} {
    set unit [dict get $units [$inst getName]]
  }
  set master [$inst getMaster]
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $flow_dir/synth/units.rpt w]
puts $file [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [dict keys $counts]] {
  puts $file [format "%-28s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $file [format "%-28s %8d" total [llength [$block getInsts]]]
close $file
