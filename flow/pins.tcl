set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# pins per micron of edge on every second track of each pin layer
set pins_per_um 0.0
foreach layer $pin_layers {
  set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set pins_per_um [expr {$pins_per_um + 1.0 / ($pin_spacing_tracks * $pitch)}]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set control_pins [port_names {s_axil_* clk rst_n}]
set stream_pins [port_names s_axis_*]
set test_pins [port_names {scan_en test_mode scan_in[*]}]
set east_pins [port_names {m_axis_* scan_out[*]}]

# each group gets twice the edge that its pins fill, and at least 10 um
proc span {pins} {
  global pins_per_um
  expr {max(10.0, 2.0 * [llength $pins] / $pins_per_um)}
}
set control_span [span $control_pins]
set stream_span [span $stream_pins]
set test_span [span $test_pins]
set stream_low [expr {max($test_span, ($die_height - $stream_span) / 2)}]
set stream_high [expr {min($die_height - $control_span, $stream_low + $stream_span)}]
if {$stream_high - $stream_low < $stream_span} {
  error "the west edge is too short for its pins"
}

# a derivative that must drop into an earlier revision's place names that revision's pin shapes,
# since the placer's choice follows the netlist
if {[info exists fixed_pins]} {
  source $fixed_pins
  set tech [ord::get_db_tech]
  foreach {name layer x1 y1 x2 y2} $pin_shapes {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$fixed_pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "PLACED"} {
      error "$fixed_pins: port [$bterm getName] is not placed"
    }
  }
} else {
  set_io_pin_constraint -pin_names $control_pins -region [format "left:%.2f-%.2f" [expr {$die_height - $control_span}] $die_height]
  set_io_pin_constraint -pin_names $stream_pins -region [format "left:%.2f-%.2f" $stream_low $stream_high]
  set_io_pin_constraint -pin_names $test_pins -region [format "left:0-%.2f" $test_span]
  set_io_pin_constraint -pin_names $east_pins -region right:*
  place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude top:* -exclude bottom:*
}
