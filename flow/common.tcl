source flow/settings.tcl

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set_thread_count $threads

proc read_libraries {} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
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

proc open_stage {stage} {
  global top flow_dir dont_use signal_layers clock_layers func_sdc
  read_libraries
  read_db $flow_dir/$stage/$top.odb
  read_constraints $func_sdc
  set_wire_values
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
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

proc report_timing {report} {
  estimate_parasitics -placement
  tee -variable worst {report_worst_slack -max -digits 1}
  tee -variable total {report_tns -max -digits 1}
  tee -variable summary {report_checks -path_delay max -group_path_count 10 -format end}
  tee -variable paths {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout}}
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file "$worst$total\n$summary\n$paths"
  close $file
}
