# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps serve the strips and channels, and stop at the slices, which use M1 to M6. M7
# straps cross everything and land on the slices' M6 pins. M8 and M9 form the mesh under the bumps, whose
# VDD and VSS each repeat every 50 um on M9. Sign-off reads M8 and M9 at 0.4 ohm a square, and no strap there
# may be wider than 2 um, so both carry dense bundles of 2 um straps, and M7 has twice the straps of a slice's
# pitch: with single 1.6 um straps on M8 and M9 the drop was 21% of the supply at 3.3 W/mm2.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own cut pitch between M6 and M7 breaks the via spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# as above, between M8 and M9
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 pins under the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {bfe_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# the memories' supply bars on M4 under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
