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
# each rail's m7 straps lie under its m9 straps (same pitch, one rail every half pitch), so that a
# bump's current steps straight down from m9 through m8 to m7; with the two rails side by side it
# ran up to 5 um along m8 first, the largest single drop on the way to the north srams
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$bump_strap_pitch / 2 - 0.544}] \
  -pitch $bump_strap_pitch -offset $m7_offset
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

# the descriptor srams along the north edge had no vdd strap of m8 above their bottom edge, and
# drew their current up to 20 um along m7: a second set of m8 straps crosses them as well
set mesh_over_descriptors [expr {int(ceil(($descriptor_bottom - $core_bottom - $mesh_offset) / $mesh_pitch))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch \
  -offset [expr {$mesh_offset + $mesh_over_descriptors * $mesh_pitch}] -number_of_straps 1

# vias, with cut pitches that keep the v6 and v8 spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins are m4 stripes, each fed by one cut where an m5 strap crosses it; over the
# macros m5 straps stand at a quarter of the core's pitch, so that a pin carries its current at
# most about 1 um to a cut and many more cuts share it; the macro grid has no halo, since one
# cut the core's straps off the row rails beside the macros
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram7_128x64} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
