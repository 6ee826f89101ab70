source flow/common.tcl
set stage $::env(PATHS_STAGE)
open_stage $stage
estimate_parasitics -placement

# the record-ready input into the flagged-record counter, the class table's entries into the
# walk registers, and any path into the walk registers
set counter [get_pins u_control.flagged_count*/D]
set walk [get_pins g_stage*walk_q*/D]
set paths [list \
  "record ready to flagged count" [list -from [get_ports m_axis_tready] -to $counter] \
  "class table to walk" [list -from [get_cells u_class_table.*] -to $walk] \
  "into walk" [list -to $walk]]
set file [open $flow_dir/$stage/named_paths.rpt w]
tee -variable text {report_checks -path_delay max -group_path_count 5 -format end}
puts $file "# worst endpoints\n$text"
foreach {label options} $paths {
  tee -variable text [list report_checks -path_delay max {*}$options -fields {fanout} -digits 1]
  puts $file "# $label\n$text"
}
close $file
