set ::clock_tree_built 1
source flow/common.tcl

# setup slack at the hash's 64 ends at SS, with the kit update's raised wires
read_corner_libraries
read_db $::env(HASH_DB)
source $::env(ECO_DIR)/kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(ECO_DIR)/kit/rcx_patterns.rules
write_spef $::env(HASH_REPORT).spef
foreach corner $corners {
  read_spef -corner $corner $::env(HASH_REPORT).spef
}
read_constraints $func_sdc

set ends {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_output\.(m_axis_tdata|second_record)\\\[(\d+)\\\]} $name -> register bit] && $bit < 32} {
    lappend ends [get_pins "$name/D"]
  }
}
if {[llength $ends] != 64} {
  error "[llength $ends] hash ends found"
}
tee -file $::env(HASH_REPORT) [list report_checks -path_delay max -corner slow -to $ends -format end \
  -group_path_count 64]
tee -append -file $::env(HASH_REPORT) [list report_checks -path_delay max -corner slow -to $ends \
  -fields {slew capacitance fanout}]
file delete $::env(HASH_REPORT).spef
