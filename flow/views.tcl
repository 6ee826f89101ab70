set ::clock_tree_built 1
source flow/common.tcl

set view_dir $::env(VIEW_DIR)
set source $::env(VIEW_SOURCE)
set rules [expr {[info exists ::env(VIEW_RULES)] && $::env(VIEW_RULES) ne "" ? $::env(VIEW_RULES) : $extraction_rules}]

# constraints of one mode, as the timer reads them on the routed layout
if {[info exists ::env(VIEW_MODE)]} {
  read_libraries
  read_db $source
  set_wire_values
  extract_parasitics -ext_model_file $rules
  read_constraints constraints/$::env(VIEW_MODE).sdc
  write_sdc $view_dir/${top}_$::env(VIEW_MODE).sdc
  exit
}

# one corner a session, because with several loaded a view takes the slow corner's clock to
# output times
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $source
set_wire_values

extract_parasitics -ext_model_file $rules
write_spef $view_dir/${top}_$corner.spef
read_spef $view_dir/${top}_$corner.spef

# constraints without driving cells, which would count into every arc of the timing view
read_constraints $view_dir/func_without_drivers.sdc
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$top.lef
  write_verilog $view_dir/$top.v
}
