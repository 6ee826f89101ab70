# laypnr's own options for the kit-update repair, which keeps the clock tree, the placement of
# unchanged cells and the structure of the logic, so that only sizes, vt and buffers change
proc options_eco_repair {} {
  list -skip_cell_moves -skip_remap -copy_registers off
}

# hold repair pads only the ends that miss, where by default it also keeps slack in hand at
# ends that meet hold narrowly
proc options_eco_hold {} {
  concat [options_eco_repair] -hold_missed_only
}
