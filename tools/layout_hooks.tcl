# laypnr's own commands and options, which the layout scripts take by name through their hook
# and tool_options procs

# the tree builder spends skew on timing unless a limit bounds it
proc options_clock_tree {} {
  global clock_max_skew clock_max_slew
  list -max_skew $clock_max_skew -max_slew $clock_max_slew
}

# estimates on global routes then foretell the extraction of the routed wires
proc hook_global_route {} {
  global extraction_rules
  set_extraction_rules_file $extraction_rules
}

# the hold repair on extracted wires pads ends that already meet its margin, unless a derivative
# asks for the margin alone
proc options_routed_hold {} {
  global routed_hold_exact
  if {[info exists routed_hold_exact] && $routed_hold_exact} {
    return -hold_missed_only
  }
}

# opens and dead ends of the wiring, found by metal alone, as a count
proc hook_wiring_faults {} {
  check_wiring -verbose
}
