add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps up to m7, the m8 and m9 mesh on top with the block pins on m9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
# each rail has an m9 strap every 10.8 um, so that every 16 um bump pad of the chip lands on at
# least one strap of its rail
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_strap_pitch / 2 - 1.6}] \
  -pitch $bump_strap_pitch -offset 2.0

# the fifo row draws the most current, so m8 takes a second set of straps over it, halfway
# between the first
set mesh_offset [expr {2.0 + $mesh_pitch / 2}]
set mesh_across_fifo [expr {int(($fifo_height - $mesh_offset) / $mesh_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $mesh_offset \
  -number_of_straps $mesh_across_fifo

# vias, with cut pitches that keep the v6 and v8 spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins are m4 stripes under the m5 straps
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram7_128x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
