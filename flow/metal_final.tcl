source flow/common.tcl

set metal_dir $::env(METAL_DIR)

# the spliced layout becomes the metal database, with its netlist for the gate simulations
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/final/$top.def
write_db $metal_dir/final/$top.odb
write_verilog $metal_dir/final/$top.v
