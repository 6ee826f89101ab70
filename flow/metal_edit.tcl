source flow/common.tcl

set metal_dir $::env(METAL_DIR)

# the tape-out revision's routed database
read_libraries
read_db $flow_dir/final/$top.odb
set block [ord::get_db_block]

# the connections found on the netlist, on spare cells only
source $metal_dir/edit/edit.tcl
set changed {}
foreach connect $metal_connects {
  lassign $connect inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal edit: no instance $inst_name"
  }
  # a spare taken into use is an ordinary cell, and its tie net loses the pin
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  dict set changed $net_name 1
}

# every changed net loses its wiring and is routed again with the others held
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "metal edit: $net_name is left without pins"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal edit: [llength $metal_connects] pins connected, [dict size $changed] nets changed"

set stage_dir $metal_dir/edit
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
set file [open $stage_dir/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
