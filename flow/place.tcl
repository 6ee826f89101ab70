source flow/common.tcl
open_stage floorplan

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# buffers that the placer added need their supplies
global_connect
check_supplies 1

report_timing $flow_dir/place/timing.rpt
check_constraints $flow_dir/place/check_setup.rpt
save_stage place
