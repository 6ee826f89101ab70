source flow/common.tcl
open_stage floorplan

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# registers that a derivative keeps beside their port, because the placer pulls a reset
# synchronizer toward the middle of its fanout, and the clock tree's latency then takes up the
# port's bounded delay to it
if {[info exists registers_at_ports]} {
  set block [ord::get_db_block]
  set inset [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}]
  foreach {pattern port} $registers_at_ports {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $inset $y
      }
    }
  }
}

# a derivative's spare cells
if {[info exists spare_mix]} {
  source flow/spares.tcl
}

# buffers that the placer added need their supplies
global_connect
check_supplies 1

report_timing $flow_dir/place/timing.rpt
check_constraints $flow_dir/place/check_setup.rpt
save_stage place
