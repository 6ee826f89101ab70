# timing of the metal database on its extracted wires, before sign-off, in the mode that
# METAL_TIMING_MODE names (func or shift), one mode a session: setup at the slow corner, hold at
# the fast corner, and the slew, capacitance and fanout limits, with the paths through the
# changed nets reported apart
set ::clock_tree_built 1
source flow/common.tcl

set metal_dir $::env(METAL_DIR)
set mode $::env(METAL_TIMING_MODE)
set report_dir $metal_dir/timing
file mkdir $report_dir

read_corner_libraries
read_db $metal_dir/final/$top.odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# as in every stage, the design is linked (and the fast library's notes printed) before the
# constraints are read; the extracted wires below replace this estimate
estimate_parasitics -placement
read_constraints constraints/$mode.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/${top}_$mode.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/${top}_$mode.spef
}

report_timing $report_dir/timing_$mode.rpt none
tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set file [open $report_dir/limits_$mode.rpt w]
puts $file $limits
close $file

# the nets that the edit changed (the tie nets that spare pins left carry no path), and the worst
# paths through them
set nets {}
foreach name [split [string trim [read [open $metal_dir/edit/edit_nets.txt]]] "\n"] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend nets $net
  }
}
tee -variable through_setup [list report_checks -corner slow -path_delay max -through $nets -group_path_count 10 -format end]
tee -variable through_hold [list report_checks -corner fast -path_delay min -through $nets -group_path_count 10 -format end]
tee -variable through_path [list report_checks -corner slow -path_delay max -through $nets -fields {slew capacitance fanout}]
set file [open $report_dir/changed_nets_$mode.rpt w]
puts $file "changed nets timed: [llength $nets]\n$through_setup\n$through_hold\n$through_path"
close $file

