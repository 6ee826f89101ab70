source flow/common.tcl
open_stage place

set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock, without the reset synchronizers, which have no scan input
set control_flops {}
foreach cell [all_registers -clock axil_clk -cells] {
  dict set control_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [dict exists $control_flops [$inst getName]]]
}

# chains in horizontal bands of equal length, each from scan_in on the west edge to scan_out on
# the east edge, with its axil_clk flops first and a lockup latch ahead of its clk flops
set flops [lsort -integer -index 2 $flops]
set length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set band [lsort -integer -decreasing -index 3 [lsort -integer -index 1 $band]]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  set previous_control 1
  set previous_inst NULL
  foreach entry $band {
    lassign $entry inst x y control
    if {$previous_control && !$control && $previous_inst ne "NULL"} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    set previous_control $control
    set previous_inst $inst
  }

  # the port buffer that drove the tied-off scan_out now takes the chain's end
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set driver [$out_net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 1} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] == 1} {
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $previous
  } else {
    $out_term disconnect
    $out_term connect $previous
  }
  puts "scan: chain $chain has [llength $band] flops"
}
puts "scan: $lockups lockup latches"

# clock gates that synthesis put on register enables have their test enable tied low, so those in
# front of scan flops take scan_en and open in shift; the srams' gates keep theirs
set scan_en_net [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL" || $tie_net eq $scan_en_net} continue
  set tie [$tie_net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} continue
  set scan_loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] findITerm SI] ne "NULL"} {
      incr scan_loads
    }
  }
  if {!$scan_loads} continue
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr opened
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: $opened clock gates take scan_en"

# scan_en is freed of its case analysis while the design is repaired, so that its fanout to
# every flop and clock gate gets a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
check_supplies 1

check_constraints $flow_dir/scan/check_setup.rpt
save_stage scan
