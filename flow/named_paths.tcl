source flow/common.tcl
set stage $::env(PATHS_STAGE)
open_stage $stage
estimate_parasitics -placement

# a class table copy stands only in the derivative
set tables [get_cells -quiet {u_class_table.* u_class_table_east.*}]

# the record-ready input into the flagged-record counter, the class tables' entries into the
# walk registers, and any path into the walk registers, with the placement's wire estimate
set counter [get_pins u_control.flagged_count*/D]
set walk [get_pins g_stage*walk_q*/D]
set paths [list \
  "record ready to flagged count" [list -from [get_ports m_axis_tready] -to $counter] \
  "class table to walk" [list -from $tables -to $walk] \
  "into walk" [list -to $walk]]
set file [open $flow_dir/$stage/named_paths.rpt w]
tee -variable text {report_checks -path_delay max -group_path_count 5 -format end}
puts $file "# worst endpoints\n$text"
foreach {label options} $paths {
  tee -variable text [list report_checks -path_delay max {*}$options -fields {fanout} -digits 1]
  puts $file "# $label\n$text"
}
close $file
