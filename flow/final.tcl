set ::clock_tree_built 1
source flow/common.tcl
set source_stage route
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set source_stage $::env(FINAL_SOURCE)
}
open_stage $source_stage 1

check_placement -verbose
check_supplies 0
check_constraints $flow_dir/final/check_setup.rpt
save_stage final
write_sdc $flow_dir/final/$top.sdc

# parasitics of the routed wires, read for each corner on its own
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/final/$top.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final/$top.spef
}
report_timing $flow_dir/final/timing.rpt none
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
