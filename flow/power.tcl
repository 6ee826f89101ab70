# power of a stage's database on the workload's activity, for judging a measure before the
# sign-off run: the typical corner as sign-off's [power] table takes it, and the leakage at SS
# 100 C (the slow libraries), which is the project's own figure. The activity is that of a
# simulation of the stage's netlist on the bench's workload, written by the simulator in SAIF.
# Routed stages read their extracted wires, earlier ones the placement estimate. The macros'
# figures are their Liberty's alone: sign-off adds the configuration's fixed figure per macro.
source flow/common.tcl

set stage $::env(POWER_STAGE)
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
define_corners typical slow
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty -corner typical $lib
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
read_db $flow_dir/$stage/$top.odb
set_wire_values
set ::clock_tree_built [expr {$stage ni {floorplan place scan detail}}]
read_constraints $func_sdc
set spef $flow_dir/$stage/$top.spef
if {[file exists $spef]} {
  foreach corner {typical slow} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set out $::env(POWER_OUT)
file mkdir [file dirname $out]
report_power -corner typical -digits 4 > $out.typical
report_power -corner slow -digits 4 > $out.slow
report_power -corner typical -instances [get_cells *] -digits 4 -format json > $out.instances.json

# totals from the reports' last row, in mW
proc report_row {file name} {
  set text [read [set handle [open $file]]]
  close $handle
  foreach line [split $text \n] {
    if {[lindex $line 0] eq $name} {
      return [lmap value [lrange $line 1 4] { expr {$value * 1e3} }]
    }
  }
  error "$file: no row $name"
}
lassign [report_row $out.typical Total] internal switching leakage total
lassign [report_row $out.typical Macro] macro_internal macro_switching macro_leakage macro_total
lassign [report_row $out.slow Total] - - slow_leakage -
lassign [report_row $out.slow Macro] - - slow_macro_leakage -
set file [open $out w]
puts $file [format "stage %s, activity %s" $stage $::env(POWER_ACTIVITY)]
puts $file [format "typical: total %.3f mW, macros %.3f mW, standard cells and clock network %.3f mW, leakage %.4f mW" \
  $total $macro_total [expr {$total - $macro_total}] $leakage]
puts $file [format "leakage at SS 100 C: standard cells %.4f mW, macros %.4f mW" \
  [expr {$slow_leakage - $slow_macro_leakage}] $slow_macro_leakage]
close $file
puts [read [set handle [open $out]]]
close $handle
