source flow/settings.tcl

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage/$top.def
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/$stage/$top.png
