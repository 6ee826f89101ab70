source flow/common.tcl
open_stage detail 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc rise_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc early_arrival {pin} {
  get_property $pin arrival_min_rise
}

# buffers that a clock port reaches through buffers alone, with their input pins and the nets
# that feed them
proc free_running_buffers {port_net} {
  set found {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend found [list $inst $iterm $net]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return $found
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair takes out a port buffer that drives a register beside its pin, so a derivative that
# places registers there names the ports whose buffers stay
if {[info exists kept_port_buffers]} {
  foreach port $kept_port_buffers {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
detailed_placement

# clock trees
set_wire_rc -clock -layer $clock_wire_layer

# the srams are taken off their clock nets while the trees are built, because the tree builder
# would put them on a macro tree of their own, clocked apart from their registers. An sram behind
# its own clock gate keeps the gate, which comes off the clock net in its place.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set pin [$gate findITerm CLK]
  } else {
    set gate NULL
  }
  lappend srams [list $inst [[$pin getNet] getName] $gate]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer {*}[tool_options clock_tree]
set ::clock_tree_built 1
estimate_parasitics -placement

# srams on the register tree
# each sram gets a buffer at its clock pin, or has its clock gate moved there, fed from the
# free-running net that brings it closest to the mean arrival at the registers, with each micron
# of wire to that net counted as sram_wire_weight ps. The best nets by estimate are tried and
# measured, because the new load slows the net it joins.
set sram_index 0
foreach entry $srams {
  lassign $entry inst net_name gate
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq $net_name} break
  }
  set registers [all_registers -clock $clock -clock_pins]
  set target [expr {[tcl::mathop::+ {*}[lmap pin $registers { rise_arrival $pin }]] / [llength $registers]}]
  set buffers [free_running_buffers [$block findNet $net_name]]
  set stage [expr {[tcl::mathop::+ {*}[lmap candidate $buffers {
    set name [[lindex $candidate 0] getName]
    expr {[rise_arrival [get_pins $name/Y]] - [rise_arrival [get_pins $name/A]]}
  }]] / [llength $buffers]}]

  set pin [$inst findITerm clk]
  lassign [center $pin] pin_x pin_y
  set reach {}
  foreach candidate $buffers {
    set net [[[lindex $candidate 0] findITerm Y] getNet]
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [center $iterm] x y
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
      }
    }
    lappend reach [list $candidate $net $distance]
  }

  if {$gate eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "clkbuf_sram_$sram_index"]
    set leaf_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    set clock_input [$buffer findITerm A]
  } else {
    set buffer $gate
    set clock_input [$gate findITerm CLK]
    if {[info exists sram_gate_cell]} {
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    }
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  # a gate is slower than the tree's buffers, so its own delay from the nearest net is the estimate
  if {$gate ne "NULL"} {
    $clock_input connect [lindex [lsort -real -index 2 $reach] 0 1]
    estimate_parasitics -placement
    set stage [expr {[rise_arrival [get_pins [$inst getName]/clk]] - [rise_arrival [get_pins [$gate getName]/CLK]]}]
    $clock_input disconnect
  }

  set ranked {}
  foreach entry $reach {
    lassign $entry candidate net distance
    set arrival [expr {[rise_arrival [get_pins [[lindex $candidate 0] getName]/Y]] + $stage}]
    lappend ranked [list [expr {abs($arrival - $target) + $sram_wire_weight * $distance}] $net $distance]
  }

  set best ""
  foreach choice [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_trials - 1}]] {
    lassign $choice estimate net distance
    $clock_input connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins [$inst getName]/clk]]
    set cost [expr {abs($arrival - $target) + $sram_wire_weight * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      lassign [list $net $cost $distance $arrival] best best_cost best_distance best_arrival
    }
    $clock_input disconnect
  }
  $clock_input connect $best
  puts [format "sram %s on %s, %.1f um away, arrival %.1f ps against %.1f ps at the registers" \
    [$inst getName] [$best getName] $best_distance $best_arrival $target]
  incr sram_index
}

# clock gates moved up the tree
# a derivative can name clock gates whose registers the tree clocks well after the mean arrival,
# such as the stream input register's, where the port budgets' 0 ps of hold counts from the mean.
# Each gate takes its clock from the free-running net that brings its registers nearest the mean
# at the fast corner, where hold binds and the wires of a gated branch weigh more than at the slow
# one. Nets are ranked with each micron of wire counted as for the srams, and the best are
# measured, with the wire's delay then part of the arrival.
if {[info exists gates_at_mean]} {
  estimate_parasitics -placement
  set registers [all_registers -clock clk -clock_pins]
  set target [expr {[tcl::mathop::+ {*}[lmap pin $registers { early_arrival $pin }]] / [llength $registers]}]
  if {[info exists gate_arrival_ratio]} {
    set target [expr {$target * $gate_arrival_ratio}]
  }
  set tree [free_running_buffers [$block findNet clk]]
  foreach gate_name $gates_at_mean {
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set gated_net [[$gate findITerm GCLK] getNet]

    set nets [concat [list $gated_net] [lmap entry [free_running_buffers $gated_net] {
      [[lindex $entry 0] findITerm Y] getNet
    }]]
    set sinks {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
          lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    proc sinks_mean {} {
      upvar sinks sinks
      expr {[tcl::mathop::+ {*}[lmap pin $sinks { early_arrival $pin }]] / [llength $sinks]}
    }
    set before [sinks_mean]
    set insertion [expr {$before - [early_arrival [get_pins $gate_name/CLK]]}]
    lassign [center $clock_pin] pin_x pin_y
    set ranked {}
    foreach candidate $tree {
      set net [[[lindex $candidate 0] findITerm Y] getNet]
      set distance ""
      foreach iterm [$net getITerms] {
        lassign [center $iterm] x y
        set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance eq "" || $length < $distance} {
          set distance $length
        }
      }
      set arrival [expr {[early_arrival [get_pins [[lindex $candidate 0] getName]/Y]] + $insertion}]
      lappend ranked [list [expr {abs($arrival - $target) + $sram_wire_weight * $distance}] $net $distance]
    }
    set original [$clock_pin getNet]
    set best $original
    set best_cost [expr {abs($before - $target)}]
    set best_arrival $before

    # a derivative can give the gate a tap: up to gate_tap_depth clock buffers in a row beside the
    # driver of the net that it joins, the last of which drives the wire to the gate, so that a
    # net far up the tree takes one buffer's load and not the wire's, and the row sets the delay.
    # Every free-running net is then tried, by its measured arrival.
    if {[info exists gate_tap_depth] && $gate_tap_depth > 0} {
      set taps {}
      set tap_nets {}
      for {set depth 1} {$depth <= $gate_tap_depth} {incr depth} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "clkbuf_tap_${depth}_[$gate getName]"]
        set tap_net [odb::dbNet_create $block "clknet_tap_${depth}_[$gate getName]"]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        lappend taps $tap
        lappend tap_nets $tap_net
      }
      proc tap_row {depth net} {
        upvar taps taps tap_nets tap_nets clock_pin clock_pin
        foreach tap $taps {
          [$tap findITerm A] disconnect
          $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
          $tap setPlacementStatus PLACED
        }
        $clock_pin disconnect
        set feed $net
        for {set index 0} {$index < $depth} {incr index} {
          [[lindex $taps $index] findITerm A] connect $feed
          set feed [lindex $tap_nets $index]
        }
        $clock_pin connect $feed
      }
      # the registers stay within gate_late_bound of the mean late arrival at the slow corner,
      # because sign-off holds the registers at ports to 5% of the period around their mean
      set late_target [expr {[tcl::mathop::+ {*}[lmap pin $registers { rise_arrival $pin }]] / [llength $registers]}]
      set best_row ""
      foreach choice $ranked {
        lassign $choice estimate net distance
        for {set depth 1} {$depth <= $gate_tap_depth} {incr depth} {
          tap_row $depth $net
          estimate_parasitics -placement
          set arrival [sinks_mean]
          set late [expr {[tcl::mathop::+ {*}[lmap pin $sinks { rise_arrival $pin }]] / [llength $sinks]}]
          puts [format "gate %s on %s through %d taps: registers at %.1f ps, %.1f ps at the slow corner against %.1f" \
            $gate_name [$net getName] $depth $arrival $late $late_target]
          set cost [expr {abs($arrival - $target)}]
          if {$cost < $best_cost && abs($late - $late_target) <= $gate_late_bound} {
            lassign [list $net $cost $arrival [list $depth $net]] best best_cost best_arrival best_row
          }
          if {$arrival > $target} break
        }
      }
      if {$best_row ne ""} {
        tap_row {*}$best_row
        set unused [lrange $taps [lindex $best_row 0] end]
      } else {
        $clock_pin disconnect
        $clock_pin connect $original
        set unused $taps
      }
      foreach tap $unused {
        set net [[$tap findITerm Y] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
      }
    } else {
      foreach choice [lrange [lsort -real -index 0 $ranked] 0 [expr {2 * $sram_trials - 1}]] {
        lassign $choice estimate net distance
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set arrival [sinks_mean]
        set cost [expr {abs($arrival - $target)}]
        puts [format "gate %s on %s, %.1f um away: registers at %.1f ps" $gate_name [$net getName] $distance $arrival]
        if {$cost < $best_cost} {
          lassign [list $net $cost $arrival] best best_cost best_arrival
        }
      }
      $clock_pin disconnect
      $clock_pin connect $best
    }
    estimate_parasitics -placement
    puts [format "gate %s on %s: %d registers at %.1f ps, %.1f ps before, against %.1f ps at all registers" \
      $gate_name [$best getName] [llength $sinks] $best_arrival $before $target]
  }
}

# axil_clk balance
# paths between the two clocks are timed as synchronous, so buffers go in at the root of
# axil_clk until its mean arrival at the slow corner is within half a buffer of that of clk
estimate_parasitics -placement
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
lassign [center [lindex [[$block findNet s_axil_aclk] getITerms] 0]] root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set delays 0
set step 0
while {$delays < $clock_balance_buffers && $lag > $step / 2} {
  insert_buffer -buffer_cell $clock_buffer -net [get_nets s_axil_aclk] -location $root_location \
    -buffer_name clkbuf_balance_axil -net_name clknet_balance_axil
  estimate_parasitics -placement
  set previous $lag
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
  set step [expr {$previous - $lag}]
  incr delays
}
puts [format "axil_clk: %d buffers at the root, %.1f ps behind clk at the slow corner" $delays $lag]
detailed_placement

# port budgets from the tree's mean arrival
read_constraints $func_sdc

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_timing $flow_dir/cts/timing_tree.rpt none

# timing repair
with_test_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin

# the delay cells are left out of hold repair, because on the wires that it gives them they
# break the slew limit
set_dont_use $hold_dont_use
with_test_ports_free {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
with_test_ports_free {
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 0

report_clock_skew
report_clock_latency
report_timing $flow_dir/cts/timing.rpt
check_constraints $flow_dir/cts/check_setup.rpt
save_stage cts
