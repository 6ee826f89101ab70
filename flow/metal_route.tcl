source flow/common.tcl
if {[info exists ::env(METAL_THREADS)]} {
  set_thread_count $::env(METAL_THREADS)
}

set metal_dir $::env(METAL_DIR)
set edited_def $metal_dir/edit/$top.def
set changed_list $metal_dir/edit/changed_nets.txt
set route_dir $metal_dir/route
file mkdir $route_dir

# edited layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $edited_def
set block [ord::get_db_block]

# changed nets
set file [open $changed_list]
set names [split [string trim [read $file]] "\n"]
close $file
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $edited_def"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    error "changed net $name is a special net or still has wiring"
  }
  dict set changed $name $net
}
if {![dict size $changed]} {
  error "$changed_list names no net"
}

# every other net becomes a special net with its wiring as special shapes, because the router
# moves ordinary wires around new ones whatever their wire type or dont_touch, and global routing
# counts special shapes against the capacity of their gcells
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held: $held nets with $held_shapes shapes, [dict size $changed] nets to route"

# global and detailed route of the changed nets, on the signal layers unless the settings name others
if {![info exists metal_route_layers]} {
  set metal_route_layers $signal_layers
}
lassign [split $metal_route_layers -] bottom_layer top_layer
set_routing_layers -signal $metal_route_layers
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set file [open $route_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"

# changed nets of two pins or more that the router left without wiring
set unrouted {}
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "changed nets without wiring: [llength $unrouted] [lrange $unrouted 0 4]"
if {$violations || [llength $unrouted]} {
  error "the changed nets are not routed clean"
}

# the changed nets' wiring goes into the edited def, which is then compared with it
write_def $route_dir/held.def
set spliced_def $route_dir/$top.spliced.def
exec python3 scripts/def_splice.py splice $edited_def $route_dir/held.def $changed_list $spliced_def \
  --lef $tech_lef >@ stdout 2>@ stderr

# the spliced layout read afresh with every net ordinary again: opens in all of it, and the
# design rules around the changed nets' wiring
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $spliced_def
set block [ord::get_db_block]
set faults [hook wiring_faults]
if {![string is integer -strict $faults]} {
  error "no wiring check for this tool"
}
puts "wiring faults: $faults"

set margin [expr {[$block getDbUnitsPerMicron] * 2}]
set rule_violations 0
set rules [open $route_dir/rules.rpt w]
dict for {name net} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  drt::check_drc -output_file $route_dir/net_rules.rpt -box $area
  set file [open $route_dir/net_rules.rpt]
  set text [read $file]
  close $file
  incr rule_violations [regexp -all -line {^violation type} $text]
  puts $rules "$name ($area)\n$text"
}
close $rules
puts "rule violations around the changed nets: $rule_violations"

# antennas
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
if {$antenna_rules} {
  puts "antenna violations: $antenna_nets nets"
} else {
  puts "antenna: not judged, since no layer of the technology LEF has an antenna rule ($antenna_nets nets found)"
}

if {$faults || $rule_violations || $antenna_nets} {
  error "the spliced layout has faults"
}
file rename -force $spliced_def $route_dir/$top.def
