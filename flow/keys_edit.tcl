set ::clock_tree_built 1
source flow/common.tcl

set keys_dir $::env(KEYS_DIR)
set kit_dir $::env(ECO_DIR)/kit

proc write_report {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

# the kit-update database, with the update's banned cells kept out
read_corner_libraries
read_db $::env(ECO_DIR)/final/$top.odb
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set file [open $kit_dir/banned_cells.txt]
set banned [split [string trim [read $file]] "\n"]
close $file
set_dont_use [concat $dont_use $banned $hold_dont_use]
set block [ord::get_db_block]
set db [ord::get_db]

# filler cells are taken out until the change is routed, and their places are kept for the route
# stage; decap cells stay, so that new cells take only the filler's room
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
file mkdir $keys_dir/edit
write_report $keys_dir/edit/fill.txt [join $fill "\n"]

# the edit found on the netlist
source $keys_dir/edit/edit.tcl

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set touched {}
set added {}
foreach cell $edit_cells {
  lassign $cell name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {$master_name in $banned} {
    error "$name would be a banned $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin name} $pins {
    set net [net_named $name]
    [$inst findITerm $pin] connect $net
    dict set touched $name 1
  }
  lappend added $inst
}
foreach connect $edit_connects {
  lassign $connect name pin net_name
  set net [net_named $net_name]
  if {$name eq "PIN"} {
    set bterm [$block findBTerm $pin]
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $net
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched $net_name 1
}
foreach resize $edit_resizes {
  lassign $resize name master_name
  set inst [$block findInst $name]
  if {![$inst swapMaster [$db findMaster $master_name]]} {
    error "cannot make $name a $master_name"
  }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
global_connect
puts "edit: [llength $added] cells added, [llength $edit_connects] pins moved, [dict size $touched] nets touched"

# new cells are legalized near their loads, with every other cell held
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the touched nets lose their wires, and the route stage routes them again
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_report $keys_dir/edit/touched.txt [join [dict keys $touched] "\n"]

set flow_dir $keys_dir
save_stage edit
