set ::clock_tree_built 1
source flow/common.tcl
open_stage cts 1
set_dont_use $hold_dont_use

# global route, which ends in an error where overflow remains
set_global_routing_layer_adjustment $signal_layers $route_adjustment
hook global_route
global_route -congestion_report_file $flow_dir/route/congestion.rpt -verbose
report_timing $flow_dir/route/timing_global_first.rpt -global_routing

# repair on the global routes, with margins for what detailed routing adds
global_route -start_incremental
with_test_ports_free {
  repair_design -slew_margin $route_slew_margin
}
repair_timing -setup -setup_margin $route_setup_margin
with_test_ports_free {
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $route_slew_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route/congestion_repaired.rpt
report_timing $flow_dir/route/timing_global.rpt -global_routing

# decap cells go in before detailed routing, because after it they can break the spacing to
# wires
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect

detailed_route -output_drc $flow_dir/route/drc.rpt -verbose 1

# hold once more on the extracted wires, where a few ends that met it on the global routes fall
# short (an sram input by 9 ps); 5 ps covers what sign-off reads below this timer. A derivative
# can add margin at some input ports, as an earlier minimum arrival, and repair slew here too
set routed_hold_margin 5
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/route/detailed.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/route/detailed.spef
}
if {[info exists port_hold_margin]} {
  foreach {ports margin} $port_hold_margin {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports $ports -filter "direction == input"]
  }
}
global_route -start_incremental
with_test_ports_free {
  repair_timing -hold -hold_margin $routed_hold_margin {*}[tool_options routed_hold]
  if {[info exists routed_slew_margin]} {
    repair_design -slew_margin $routed_slew_margin
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/route/drc.rpt -verbose 1
set file [open $flow_dir/route/drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $file]]"
close $file

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 0

# the database and the def are written before extraction, which drops the router's patches
save_stage route

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/route/$top.spef
read_spef $flow_dir/route/$top.spef
report_timing $flow_dir/route/timing.rpt none
