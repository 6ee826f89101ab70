source flow/settings.tcl

# a derivative's synthesis settings
if {[info exists ::env(FLOW_VARIANT)] && [file exists flow/$::env(FLOW_VARIANT)_synth.tcl]} {
  source flow/$::env(FLOW_VARIANT)_synth.tcl
}

set top $::env(TOP)
set out_dir $::env(STAGE_DIR)
set_thread_count $threads

# libraries, slow corner, macros last
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# sources, with the sram models as black boxes
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes -blackbox $master
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES) {*}$::env(MODEL_FILES)

# register rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $func_sdc

# instantiated clock gates stay, also those that are always enabled
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# clock gates on register enables, where the settings ask for them; their test enables are tied
# low here and joined to scan_en with the chains
if {[info exists clock_gate_min_bits]} {
  set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -not_behind_gates
}

synthesize -stages $out_dir/stages

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
write_netlist $out_dir/$top.v
