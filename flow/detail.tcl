source flow/common.tcl
open_stage scan

# legalizing moves the cells that global placement left over the macros by up to tens of
# microns, so the long wires that this leaves are repaired and legalized once more
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 0

report_timing $flow_dir/detail/timing.rpt
check_constraints $flow_dir/detail/check_setup.rpt
save_stage detail
