# cbfp_array power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: M1 and M2 rails, M5 and M6 straps, which stop at the tiles
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over everything, and the mesh
#
# No signal routes above M7, so M8 and M9 are packed as densely as the
# deck allows (straps under 2 um, 1 um apart). At 1.6 um every 21.6 um the
# mesh's spread from each bump gave 2.5% and 4.4% of drop (array-route-1).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0

# pdngen's default via arrays break the spacing rules above M6, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins to the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cbfp_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
