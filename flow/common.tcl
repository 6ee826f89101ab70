source flow/settings.tcl

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set_thread_count $threads

set corners {}

# steps of the layout tool's own, from the file that the make include names
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc hook {name} {
  if {[llength [info procs hook_$name]]} {
    hook_$name
  }
}

proc tool_options {name} {
  if {[llength [info procs options_$name]]} {
    return [options_$name]
  }
}

proc read_libraries {} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# slow and fast corners, with the one view of the macros in both
proc read_corner_libraries {} {
  global slow_libs fast_libs macro_libs corners
  set corners {slow fast}
  define_corners {*}$corners
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
}

# wire values, with m8 and m9 from the extraction rules so that drop analysis can run
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# a warning while the constraints are read means that a line matched nothing or was dropped
proc read_constraints {file} {
  tee -variable text [list read_sdc $file]
  set warnings [regexp -all -inline -line {^(?:\[WARNING [A-Z]+-\d+\]|Warning:).*$} $text]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc open_stage {stage {both_corners 0}} {
  global top flow_dir dont_use signal_layers clock_layers func_sdc
  if {$both_corners} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $flow_dir/$stage/$top.odb
  set_wire_values
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # behind the tree the port budgets take a register near the mean arrival, which needs wires
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $func_sdc
}

# scan_en and test_mode are held by case analysis in the functional constraints, so the
# scan_en tree and the shift paths through the reset bypass are repaired with them freed
proc with_test_ports_free {script} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  uplevel 1 $script
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc save_stage {stage} {
  global top flow_dir
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$top.odb
  write_def $flow_dir/$stage/$top.def
  write_verilog $flow_dir/$stage/$top.v
}

# every endpoint timed and every input and output with a budget
proc check_constraints {report} {
  file mkdir [file dirname $report]
  tee -variable setup {check_setup -verbose}
  tee -variable paths {report_checks -unconstrained -path_delay max -format end -group_path_count 5}
  set file [open $report w]
  puts $file $setup
  puts $file $paths
  close $file
  set warnings [regexp -all -inline -line {^(?:\[WARNING [A-Z]+-\d+\]|Warning:).*$} $setup]
  if {[llength $warnings]} {
    error "check_setup: [lindex $warnings 0] ([llength $warnings] warnings, see $report)"
  }
  if {[regexp -nocase {unconstrained} $paths]} {
    error "unconstrained paths remain, see $report"
  }
}

# supply connections, with only the grid shapes checked before legal placement because cells
# off their rows touch no rail
proc check_supplies {floorplanning} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, first: [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# parasitics are estimated from the placement unless another source is named, or none for
# parasitics that are already read
proc report_timing {report {parasitics -placement}} {
  global corners
  if {$parasitics ne "none"} {
    estimate_parasitics $parasitics
  }
  tee -variable worst {report_worst_slack -max -digits 1}
  tee -variable total {report_tns -max -digits 1}
  tee -variable summary {report_checks -path_delay max -group_path_count 10 -format end}
  tee -variable paths {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout}}
  set text "$worst$total\n$summary\n$paths"

  # setup at the slow corner and hold at the fast one
  if {[llength $corners]} {
    tee -variable worst_hold {report_worst_slack -min -digits 1}
    tee -variable total_hold {report_tns -min -digits 1}
    tee -variable slow {report_checks -corner slow -path_delay max -group_path_count 10 -format end}
    tee -variable fast {report_checks -corner fast -path_delay min -group_path_count 10 -format end}
    tee -variable hold_paths {report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout}}
    append text "\n$worst_hold$total_hold\nslow corner\n$slow\nfast corner\n$fast\n$hold_paths"
  }
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file $text
  close $file
}

# a derivative's own settings and wire values, from the file that the make variable FLOW_VARIANT
# names
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source flow/$::env(FLOW_VARIANT).tcl
}
