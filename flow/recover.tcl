set ::clock_tree_built 1
source flow/common.tcl
open_stage route 1
foreach corner $corners {
  read_spef -corner $corner $flow_dir/route/$top.spef
}

set block [ord::get_db_block]
set db [ord::get_db]

# lvt cells off the clock network
# a cell on a clock net would move the tuned arrivals, so the tree, its gates and the srams'
# gates keep their vt
proc on_clock_network {inst} {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [on_clock_network $inst]} continue
  set twin [$db findMaster [string range $name 0 end-1]R]
  if {$twin eq "NULL" || [[$inst getMaster] getWidth] != [$twin getWidth]} continue
  lappend candidates [list $inst [$inst getMaster] $twin]
}

# vt swaps after the route repair
# every lvt cell whose worst setup slack at ss is recover_guard above the route stage's margin
# goes to rvt at once; cells that then fall under the margin go back, until none does
set swapped {}
foreach entry $candidates {
  lassign $entry inst lvt rvt
  set slack [worst_setup $inst]
  if {$slack ne "" && $slack >= $route_setup_margin + $recover_guard} {
    $inst swapMaster $rvt
    lappend swapped $entry
  }
}
puts "recover: [llength $swapped] of [llength $candidates] lvt cells to rvt"

for {set round 1} {$round <= 10} {incr round} {
  set kept {}
  set undone 0
  foreach entry $swapped {
    lassign $entry inst lvt rvt
    set slack [worst_setup $inst]
    if {$slack ne "" && $slack < $route_setup_margin} {
      $inst swapMaster $lvt
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set swapped $kept
  puts "recover: round $round took $undone cells back, [llength $swapped] stay rvt"
  if {!$undone} break
}
if {$undone} {
  error "recover: cells under the setup margin remain after $round rounds"
}

report_timing $flow_dir/recover/timing.rpt none

set file [open $flow_dir/recover/swaps.rpt w]
foreach entry $swapped {
  lassign $entry inst lvt rvt
  puts $file "[$inst getName] [$lvt getName] [$rvt getName]"
}
close $file
save_stage recover
